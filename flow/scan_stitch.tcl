# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Place the cells once without the chains
# The flow skips this step when the pad ring has placed every pin, and the chains are stitched by location.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  puts "Scan: placing $unplaced cells before stitching"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Find the output that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its scan clock mux or clock pad, counting inversions
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      utl::error FLW 941 "The clock of [$inst getName] has no driver."
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    switch -glob $master {
      sg13g2_mux2_* - sg13g2_IOPadIn {
        return [list [$source getName] [expr {$inversions % 2}] [[$driver getNet] getName]]
      }
      sg13g2_inv_* {
        incr inversions
        set net [[$source findITerm A] getNet]
      }
      sg13g2_buf_* {
        set net [[$source findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$source findITerm CLK] getNet]
      }
      default {
        utl::error FLW 942 "The clock of [$inst getName] comes from $master [$source getName]."
      }
    }
  }
}

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the scan ports behind their pads
set scan_in_nets {}
set scan_out_pins {}
for {set chain 0} {[$block findInst u_pad_scan_in_$chain] != "NULL"} {incr chain} {
  set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    [[$block findInst u_pad_scan_in_$chain] findITerm p2c] connect $net
  }
  lappend scan_in_nets $net
  lappend scan_out_pins [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
}
set chains [llength $scan_in_nets]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
if {$chains == 0 || $scan_enable == "NULL" || $test_mode == "NULL"} {
  utl::error FLW 943 "The scan ports are missing or unconnected."
}

# Sort the scan flops by clock root and edge
set domains [dict create]
set root_nets [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 944 "Scan flop [$inst getName] is not placed."
  }
  lassign [clock_root $inst] root inverted root_net
  dict lappend domains [list $root $inverted] $inst
  dict set root_nets $root $root_net
  lappend flops $inst
}
dict for {domain members} $domains {
  puts "Scan: domain [lindex $domain 0][expr {[lindex $domain 1] ? " inverted" : ""}], [llength $members] flops"
}

# Mark the first stages of synchronizers: a D input straight from another domain's flop or a tie
set first_stages [dict create]
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver == "NULL"} {
    continue
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    dict set first_stages [$inst getName] 1
  } elseif {[string match sg13g2_sdf* $master] && [lindex [clock_root $source] 0] != [lindex [clock_root $inst] 0]} {
    dict set first_stages [$inst getName] 1
  }
}
puts "Scan: [dict size $first_stages] synchronizer first stages"

# Keep each synchronizer's first stage just ahead of the flop that it feeds
# A first stage must feed its second stage and nothing else, so its Q may only go on to that
# flop's scan input: followed by any other flop or by a lockup latch it fails the crossing check
# (runs/route_second.rst). Take the first stages out of their domains here, and put each back
# right before its second stage once the chains are laid out.
proc second_stage {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net == "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set leaders [dict create]
foreach name [dict keys $first_stages] {
  set inst [$block findInst $name]
  set follower [second_stage $inst]
  if {$follower == "NULL" || [dict exists $first_stages [$follower getName]]
      || [lindex [clock_root $follower] 0] != [lindex [clock_root $inst] 0]} {
    continue
  }
  dict set leaders [$follower getName] $inst
}
set held [lmap leader [dict values $leaders] {$leader getName}]
foreach domain [dict keys $domains] {
  dict set domains $domain [lmap inst [dict get $domains $domain] {
    if {[$inst getName] in $held} continue
    set inst
  }]
}
puts "Scan: [dict size $leaders] first stages held next to their second stages"

# Order a group of flops as a west-to-east snake over 50 um columns
proc snake {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {int($x / 50.0)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Split each domain into one band per chain, south to north
proc bands {insts count} {
  set keyed [lmap inst $insts {list [lindex [centre $inst] 1] $inst}]
  set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
  set size [llength $sorted]
  set result {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $size / $count}]
    set last [expr {($band + 1) * $size / $count - 1}]
    lappend result [snake [lrange $sorted $first $last]]
  }
  return $result
}

# Put the falling-edge flops first, then alternate the largest domain with each of the others
# from west to east, so that every change of tree is a crossing with the core domain, which
# the constraints already bound
set falling {}
set rising {}
dict for {domain members} $domains {
  lassign $domain root inverted
  if {$inverted} {
    lappend falling $domain
  } else {
    set x 0.0
    foreach inst $members {
      set x [expr {$x + [lindex [centre $inst] 0]}]
    }
    lappend rising [list [expr {$x / [llength $members]}] [llength $members] $domain]
  }
}
if {[llength $falling] > 1} {
  utl::error FLW 945 "Falling-edge flops under more than one clock root: $falling"
}
set main_entry [lindex [lsort -integer -decreasing -index 1 $rising] 0]
set main [lindex $main_entry 2]
set others [lsort -real -index 0 [lsearch -all -inline -not -exact $rising $main_entry]]
puts "Scan: [lindex $main 0] carries every change of tree"

# Build the chains as lists of segments, each under one clock root
set segments [dict create]
foreach domain $falling {
  set pieces [bands [dict get $domains $domain] $chains]
  for {set chain 0} {$chain < $chains} {incr chain} {
    dict lappend segments $chain [list $domain [lindex $pieces $chain]]
  }
}
set main_pieces [bands [dict get $domains $main] $chains]
set other_pieces [lmap entry $others {bands [dict get $domains [lindex $entry 2]] $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  # Cut the core piece at each other domain's centroid
  set parts [lrepeat [expr {[llength $others] + 1}] {}]
  foreach inst [lindex $main_pieces $chain] {
    set x [lindex [centre $inst] 0]
    set part 0
    foreach entry $others {
      if {$x >= [lindex $entry 0]} {
        incr part
      }
    }
    lset parts $part [concat [lindex $parts $part] [list $inst]]
  }

  # Give every gap between two other domains at least one core flop, taken from the largest part
  set first_gap [expr {[llength [dict get $segments $chain]] > 0 ? 0 : 1}]
  for {set gap $first_gap} {$gap < [llength $others]} {incr gap} {
    if {[llength [lindex $parts $gap]] == 0} {
      set largest [lindex [lsort -integer -decreasing -index 1 [lmap part $parts index [lsearch -all $parts *] {
        list $index [llength $part]}]] 0 0]
      set donor [lindex $parts $largest]
      if {$largest < $gap} {
        lset parts $gap [lrange $donor end end]
        lset parts $largest [lrange $donor 0 end-1]
      } else {
        lset parts $gap [lrange $donor 0 0]
        lset parts $largest [lrange $donor 1 end]
      }
    }
  }

  foreach part $parts entry [concat $others [list {}]] pieces [concat $other_pieces [list {}]] {
    if {[llength $part] > 0} {
      dict lappend segments $chain [list $main $part]
    }
    if {$entry != ""} {
      dict lappend segments $chain [list [lindex $entry 2] [lindex $pieces $chain]]
    }
  }
}

# Put each held first stage back right before its second stage
set placed_leaders 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set rebuilt {}
  foreach segment [dict get $segments $chain] {
    lassign $segment domain members
    set ordered {}
    foreach inst $members {
      if {[dict exists $leaders [$inst getName]]} {
        lappend ordered [dict get $leaders [$inst getName]]
        incr placed_leaders
      }
      lappend ordered $inst
    }
    lappend rebuilt [list $domain $ordered]
  }
  dict set segments $chain $rebuilt
}
if {$placed_leaders != [dict size $leaders]} {
  utl::error FLW 947 "Only $placed_leaders of [dict size $leaders] synchronizer first stages found their second stage on a chain."
}

# Connect a scan input to a new or existing net
set net_count 0
proc chain_net {block driver} {
  upvar net_count net_count
  set net [$driver getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block scan_net_[incr net_count]]
    $driver connect $net
  }
  return $net
}

# Place a new cell at a point, in microns
proc place_at {inst point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous_q NULL
  set previous_root ""
  set previous_inverted 0
  set previous_inst ""
  set length 0
  set segment_list [dict get $segments $chain]

  # Keep a synchronizer's first stage off the end of the chain
  set last_segment [lindex $segment_list end]
  set last_flops [lindex $last_segment 1]
  if {[dict exists $first_stages [[lindex $last_flops end] getName]]} {
    for {set index [expr {[llength $last_flops] - 2}]} {$index >= 0} {incr index -1} {
      set candidate [[lindex $last_flops $index] getName]
      if {![dict exists $first_stages $candidate] && ![dict exists $leaders $candidate]} {
        set swapped [lindex $last_flops $index]
        set last_flops [lreplace $last_flops $index $index]
        lappend last_flops $swapped
        break
      }
    }
    set segment_list [lreplace $segment_list end end [list [lindex $last_segment 0] $last_flops]]
  }

  foreach segment $segment_list {
    lassign $segment domain members
    lassign $domain root inverted
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      set scan_enable_pin [$inst findITerm SCE]
      foreach pin [list $scan_data $scan_enable_pin] {
        if {[$pin getNet] != "NULL"} {
          $pin disconnect
        }
      }
      $scan_enable_pin connect $scan_enable

      if {$previous_q == "NULL"} {
        $scan_data connect [lindex $scan_in_nets $chain]
      } elseif {$root != $previous_root && !$inverted && !$previous_inverted} {
        if {$root != [lindex $main 0] && $previous_root != [lindex $main 0]} {
          utl::error FLW 946 "Chain $chain passes from $previous_root to $root without the core domain."
        }
        # Hold the data through the launching clock's high phase at each change of tree
        set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
        set tie [odb::dbInst_create $block $tie_master scan_lockup_tie_${chain}_$lockups]
        # Name the nets apart from the cells, since a Verilog module cannot hold both names
        set tie_net [odb::dbNet_create $block scan_lockup_high_${chain}_$lockups]
        set latch_net [odb::dbNet_create $block scan_lockup_q_${chain}_$lockups]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect [chain_net $block $previous_q]
        [$latch findITerm GATE_N] connect [$block findNet [dict get $root_nets $previous_root]]
        [$latch findITerm Q] connect $latch_net
        $scan_data connect $latch_net
        lassign [centre $previous_inst] x0 y0
        lassign [centre $inst] x1 y1
        place_at $latch [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        place_at $tie [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2 + 4}]]
        incr lockups
      } else {
        $scan_data connect [chain_net $block $previous_q]
      }
      set previous_q [$inst findITerm Q]
      set previous_root $root
      set previous_inverted $inverted
      set previous_inst $inst
      incr length
    }
  }

  # Drive the scan output only in test mode, so that it stays low in normal operation
  set out_pin [lindex $scan_out_pins $chain]
  set old_net [$out_pin getNet]
  if {$old_net != "NULL"} {
    $out_pin disconnect
    set old_driver [net_driver $old_net]
    if {[llength [$old_net getITerms]] == 1 && $old_driver != "NULL"
        && [string match sg13g2_tie* [[[$old_driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$old_driver getInst]
      odb::dbNet_destroy $old_net
    }
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set out_net [odb::dbNet_create $block scan_out_$chain]
  [$gate findITerm A] connect [chain_net $block $previous_q]
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  $out_pin connect $out_net
  place_at $gate [centre $previous_inst]
  puts "Scan: chain $chain, $length flops, [llength $segment_list] segments, ends on [$previous_inst getName]"
}
puts "Scan: $chains chains, $lockups lockup latches"

# Join the new cells to the supplies
global_connect
