# Final netlists

source [file join [file dirname [info script]] corner.tcl]
set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
puts "netlist: reading $database"
read_db $database
read_corner_liberty typ

# Find the physical-only cells with the flow's own rule
# The flow's util.tcl reads REPORTS_DIR when sourced, so give it the log folder.
if {![info exists ::env(REPORTS_DIR)]} {
  set ::env(REPORTS_DIR) $views/logs
}
source $::env(FLOW_HOME)/scripts/util.tcl
set physical [find_physical_only_masters]
puts "netlist: [llength $physical] physical-only cell types left out"

# Write the netlist and the one with supply ports
write_verilog -remove_cells $physical $views/ptt_chip.v
write_verilog -include_pwr_gnd -remove_cells $physical $views/ptt_chip_pg.v
foreach file {ptt_chip.v ptt_chip_pg.v} {
  puts "netlist: wrote $views/$file, [file size $views/$file] bytes"
}
