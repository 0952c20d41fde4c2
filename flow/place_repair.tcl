# Setup repair with ideal clocks
# The stock flow repairs timing only after the clock tree. Until then the placed design keeps the
# chains of sg13g2_buf_1 that repair_design builds on high-fanout nets, several ns too slow, and
# the tree and routing would be built on a placement that cannot close. So setup is repaired
# after repair_design and once more on the legal placement.

set block [ord::get_db_block]

# Fix the thread count, so that every run repairs alike whatever NUM_CORES is
set_thread_count 4

# Find the instance that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Keep the DDR output cells out of the repair
# With ideal clocks a forwarded clock gets none of the delay of its register, gate and pad, so
# the data beside it looks 2 to 5 ns late, and the repair would speed up the data alone. Each
# pad's driver, gate, their nets and any inverter sit out the repair, which leaves every pin alike.
set kept {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
    continue
  }
  set pad_net [[$pad findITerm c2p] getNet]
  set driver [net_driver $pad_net]
  if {$driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set out_net [[$driver findITerm A] getNet]
  set gate [net_driver $out_net]
  if {$gate == "NULL" || ![string match sg13g2_xor2_* [[$gate getMaster] getName]]} {
    continue
  }
  lappend kept $pad_net $driver $gate $out_net
  foreach input {A B} {
    set net [[$gate findITerm $input] getNet]
    lappend kept $net
    set source [net_driver $net]
    if {[string match sg13g2_inv_* [[$source getMaster] getName]]} {
      lappend kept $source [[$source findITerm A] getNet]
    }
  }
}
foreach object $kept {
  $object setDoNotTouch 1
}
puts "Repair: [llength $kept] DDR output cells and nets kept out"

# Repair setup
estimate_parasitics -placement
report_worst_slack -max
# Repair to a margin: global routing reads setup worse than placement does
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint -verbose
report_worst_slack -max
report_tns

# Free the DDR output cells again; the clock-tree stage times them with propagated clocks
foreach object $kept {
  $object setDoNotTouch 0
}
