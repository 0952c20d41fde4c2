# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the clocks are propagated
set ::clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)/ptt_chip_func.sdc
estimate_parasitics -placement

# Split the clock nets over the fanout limit of 8
# With 200 um between buffers the tree builder puts no buffer at the short branches of
# the small link trees, so each of their roots drove 32 leaf buffers.
source $::env(FLOW_SCRIPTS)/cts_fanout.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] == "CLOCK" && [$net getFirstOutput] != "NULL" && [load_count $net] > 8} {
    set loads [load_count $net]
    split_net $net [[[$net getFirstOutput] getInst] getMaster]
    puts "cts: [$net getName] split from $loads loads"
  }
}

# Save the tree as built, then feed the clock gates from higher in it
source $::env(FLOW_SCRIPTS)/cts_report.tcl
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_built.odb
report_clock_insertion cts_built
set ::feed_pass 1
source $::env(FLOW_SCRIPTS)/cts_gate_feed.tcl
report_clock_insertion cts_fed

# Feed the macros and balance bc_clk against core_clk
source $::env(FLOW_SCRIPTS)/cts_macros.tcl
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/cts_balance.tcl
detailed_placement
estimate_parasitics -placement
report_clock_insertion cts
report_clock_slack cts

# Save the tree ahead of repair
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Repair setup and hold, then legalize
set hold_buffers [llength [get_cells -quiet hold*]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: [expr {[llength [get_cells -quiet hold*]] - $hold_buffers}] hold buffers inserted"
report_clock_insertion cts_repaired_once

# Feed the gates still late from higher in the tree, now that repair has freed their enables,
# then repair again
set ::feed_pass 2
source $::env(FLOW_SCRIPTS)/cts_gate_feed.tcl
detailed_placement
estimate_parasitics -placement
set hold_buffers [llength [get_cells -quiet hold*]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts: [expr {[llength [get_cells -quiet hold*]] - $hold_buffers}] hold buffers inserted after the second feed"
report_clock_insertion cts_repaired
report_clock_slack cts_repaired
report_sram_inputs cts_repaired
report_clock_gates cts_repaired
report_tns
report_wns
