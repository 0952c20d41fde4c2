# Clock tree preparation

# Estimate with the wire parasitics fitted to extraction
source $::env(FLOW_SCRIPTS)/route_rc.tcl

# Split the large clock gates, ahead of buffering their enables
source $::env(FLOW_SCRIPTS)/cts_gate_split.tcl

# Buffer the signal nets over the fanout limit of 8
# scan_en and test_mode run from their pads to every scan flop and clock mux. Case analysis
# holds them constant in both modes, so repair_design leaves them alone, and the antenna
# check of the 6,392-pin scan_en net alone took over ten minutes.
source $::env(FLOW_SCRIPTS)/cts_fanout.tcl
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set clock_nets [sta::find_all_clk_nets]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "SIGNAL" || [$net getFirstOutput] == "NULL" || [load_count $net] <= 8
      || [lsearch -exact $clock_nets $net] >= 0 || [[[$net getFirstOutput] getInst] isDoNotTouch]} {
    continue
  }
  set loads [load_count $net]
  set first_buffer [expr {$::split_count + 1}]
  while {[load_count $net] > 8} {
    split_net $net $buffer_master
  }
  puts "cts: [$net getName] buffered from $loads loads with [expr {$::split_count - $first_buffer + 1}] buffers"
}
global_connect

# Repair slew and capacitance on the nets that the functional mode holds constant
# Case analysis on test_mode and scan_en makes their whole fan-out constant, so repair_design
# skipped it: the routed chip of runs/route_first.rst had a 2.2 mm test-reset net driven by one
# nand2_1 with a 5 ns slew. Free both, repair, and hold them again as the functional SDC does.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint -verbose
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Take the macro clock pins off their nets until the tree is built
# The tree builder gives the macros a tree of their own, which clocked the SRAMs up to
# 1 ns ahead of the registers with a 0.6 ns slew at their pins. cts_macros.tcl feeds
# each one from the register tree instead.
set ::macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held off the tree"
