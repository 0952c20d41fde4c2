# Read-back of the netlist with supply ports

source [file join [file dirname [info script]] corner.tcl]
set netlist $::env(VIEWS_DIR)/ptt_chip_pg.v
puts "check_netlist: $netlist"
read_corner_liberty typ
read_verilog $netlist
link_design ptt_chip

# Report the instances and the ports
# The kit's cell Liberty has no supply pins, so every cell's VDD and VSS connection is
# warned about as a missing port; the read-back counts those warnings.
set ports [get_ports *]
set supplies [lmap port $ports {expr {[get_property $port direction] in {input output} ? [continue] : [get_full_name $port]}}]
puts "check_netlist: [llength [get_cells *]] instances, [llength $ports] ports, supply ports [join [lsort $supplies] {, }]"
puts "check_netlist: done"
