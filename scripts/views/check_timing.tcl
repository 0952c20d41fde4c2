# Read-back of the netlist, parasitics and constraints

source [file join [file dirname [info script]] corner.tcl]
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
puts "check_timing: $mode mode, $corner corner"
read_corner_liberty $corner

# Read the netlist, the mode's constraints and the corner's parasitics
read_verilog $views/ptt_chip.v
link_design ptt_chip
puts "check_timing: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
read_sdc $views/ptt_chip_$mode.sdc
read_spef $views/ptt_chip_$corner.spef

# Report the nets without parasitics
report_parasitic_annotation

# Report the worst setup and hold slack
foreach {side check} {max setup min hold} {
  set slack [expr {[sta::worst_slack_cmd $side] * 1e9}]
  puts [format "check_timing: %s %s %s slack %.6f ns" $mode $corner $check $slack]
}
report_checks -path_delay max -digits 4 -format full_clock_expanded
report_checks -path_delay min -digits 4 -format full_clock_expanded
puts "check_timing: done"
