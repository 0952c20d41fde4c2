# Hold repair in the scan shift mode, after the clock tree
#
# The flow times the functional mode only. In the shift mode all six clock trees hang on the
# bc_clk pad, and the link trees (about 0.9 ns of insertion) launch into core_clk registers
# (about 2.2 ns): the routed chip of runs/route_first.rst missed hold by up to 0.90 ns on
# 58 such D-pin paths (link FIFO storage and Gray pointers into the core side). These paths
# are captured in the tester's capture cycle. This step reads the tree stage's database with
# the shift-mode constraints, repairs hold at the slow and fast corners, legalizes and writes
# the database back for the copy to 4_cts.odb. Run through the flow's 'run' target.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(PROJECT_DIR)/constraints/ptt_chip_shift.sdc $::env(RESULTS_DIR)/4_shift.sdc
load_design 4_1_cts.odb 4_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count 4
estimate_parasitics -placement

proc shift_hold_report {stage} {
  puts "shift_hold: $stage"
  report_worst_slack -min -digits 3
  report_worst_slack -max -digits 3
  report_tns -digits 3
}

shift_hold_report before
set before [llength [get_cells -quiet hold*]]
# A margin of 0.1 ns left 6 endpoints at -0.073 ns at the fast corner after routing
# (runs/route_second.rst), which the ECO stage repairs. A margin of 0.3 ns took 6,249 hold
# buffers, nearly one for every scan data input.
repair_timing -hold -hold_margin 0.1 -match_cell_footprint -verbose
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "shift_hold: [expr {[llength [get_cells -quiet hold*]] - $before}] hold buffers inserted"
shift_hold_report after

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
puts "shift_hold: done"
exit
