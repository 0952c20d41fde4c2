# Latency-buffer parity check ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PARITY_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ptt_chip_func.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/rc_corners.tcl
read_corner_spefs [file join [file dirname $::env(PARITY_BASE_DB)] 6_final.spef] $::env(RESULTS_DIR)/eco_parity_input $::env(CORNERS)
source $::env(PARITY_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trial [expr {[info exists ::env(PARITY_TRIAL)] && $::env(PARITY_TRIAL)}]

# Centre of an instance in microns
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Mean of a list of points
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst == "NULL"} {
    utl::error FLW 970 "No instance $name in release 1.0."
  }
  return $inst
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of a signal through its buffer tree
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

# Pick the net nearest a point that can take one more load, or NULL
# The Liberty fanout limit is 8, and every net of release 1.0 stays within it.
proc nearest_net {nets point {limit 8}} {
  set best NULL
  set best_distance 1e12
  foreach net $nets {
    if {[net_loads $net] >= $limit} {
      continue
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      continue
    }
    set spot [centre [$driver getInst]]
    foreach iterm [$net getITerms] {
      set spot_distance [distance $point [centre [$iterm getInst]]]
      if {$spot_distance < $best_distance} {
        set best_distance $spot_distance
        set best $net
      }
    }
  }
  return $best
}

# Take the nearest last-level net with room within 50 um, or split the nearest one
# Only nets that drive nothing but the named pin are taken, so no buffer below sees the new load.
# Where every such net nearby is full, the nearest pin moves behind a new buffer beside it, whose
# net takes the new pins.
proc room_net {name point pin_name} {
  upvar #0 $name nets
  set best NULL
  set best_distance 50
  set nearest NULL
  set nearest_distance 1e12
  foreach net [dict values $nets] {
    set last_level 1
    set spot_distance 1e12
    set spot NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] != $pin_name} {
        set last_level 0
        break
      }
      set iterm_distance [distance $point [centre [$iterm getInst]]]
      if {$iterm_distance < $spot_distance} {
        set spot_distance $iterm_distance
        set spot $iterm
      }
    }
    if {!$last_level} {
      continue
    }
    if {[net_loads $net] < 8 && $spot_distance < $best_distance} {
      set best_distance $spot_distance
      set best $net
    }
    if {$spot_distance < $nearest_distance} {
      set nearest_distance $spot_distance
      set nearest $spot
    }
  }
  if {$best != "NULL"} {
    return $best
  }
  if {$nearest == "NULL"} {
    utl::error FLW 978 "No net drives only $pin_name pins."
  }
  set net [split_at $nearest]
  dict set nets [$net getName] $net
  return $net
}

# Move a load behind a new buffer placed beside it and return the buffer's net
set split_count 0
proc split_at {iterm} {
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $::block [$::db findMaster sg13g2_buf_1] eco_parity_split_$::split_count]
  set split_net [odb::dbNet_create $::block eco_parity_split_net_$::split_count]
  incr ::split_count
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split_net
  $iterm connect $split_net
  place_at $buffer [centre [$iterm getInst]]
  lappend ::new_insts $buffer
  dict set ::tapped [$net getName] $net
  puts "eco_parity: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [$buffer getName] on [$net getName]"
  return $split_net
}

# Make room on a full buffer tree
# Every net of the tree has its 8 loads, so the load nearest the point moves behind a new
# buffer placed beside it, whose net takes the new inputs.
proc split_tree {nets point} {
  set best NULL
  set best_distance 1e12
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] == "CLOCK"} {
        continue
      }
      set spot_distance [distance $point [centre [$iterm getInst]]]
      if {$spot_distance < $best_distance} {
        set best_distance $spot_distance
        set best $iterm
      }
    }
  }
  return [split_at $best]
}

proc place_at {inst point} {
  $inst setLocation [expr {round([lindex $point 0] * $::dbu)}] [expr {round([lindex $point 1] * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Worst setup into the new registers and the read data registers
# The falling-edge registers of SRAM 1 are left to the final report: in this session their clock
# through the new inverters reads as unpropagated, while a fresh session times them.
proc report_new_paths {stage} {
  puts "eco_parity: $stage new paths"
  set groups [dict create]
  foreach entry $::registers {
    lassign $entry inst edge group
    dict lappend groups $group "[$inst getName]/D"
  }
  for {set bit 0} {$bit < 16} {incr bit} {
    dict lappend groups read_data "u_core.u_l1.reg_read_data\\\[$bit\\\]\$_DFFE_PN0P_/D"
  }
  dict unset groups derand
  dict for {group names} $groups {
    set worst 1e9
    foreach name $names {
      set pin [get_pins $name]
      set slack [get_property $pin slack_max]
      if {$slack < $worst} {
        set worst $slack
      }
    }
    puts [format "eco_parity: %s worst setup into %s: %.3f ns (%d pins)" $stage $group $worst [llength $names]]
  }
}

# Note release 1.0's cells and fill
set existing [dict create]
set fillers {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set existing_nets [dict create]
foreach net [$block getNets] {
  dict set existing_nets [$net getName] 1
}
puts "eco_parity: release 1.0 has [dict size $existing] cells, [llength $fillers] of them fill"

# Set up the routing as the routing stage did
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/global_route.tcl
remove_fillers
global_route -start_incremental

# Find where each group of new cells goes
proc centroid {pattern} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend points [centre $inst]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 973 "No cells match $pattern."
  }
  return [mean $points]
}
set anchors [dict create \
  word0 [centroid {u_core.u_lbuf.g_memory\\\[0\\\].u_sram.read_data*}] \
  word1 [centroid {u_core.u_lbuf.g_memory\\\[1\\\].u_sram.read_data*}] \
  word2 [centroid {u_core.u_lbuf.g_memory\\\[2\\\].u_sram.read_data*}] \
  flags [centre [find_inst {u_core.u_l1.derand_write_word\[107\]$_DFFE_PN0P_}]] \
  count [centroid {u_core.u_l1.overflow_count*}] \
  derand [centre [find_inst {u_core.u_derand.g_memory\[1\].u_sram.macro_write_data\[43\]$_DFF_NN0_}]] \
  read_data [centroid {u_core.u_l1.reg_read_data*}]]
# Keep bits 106:104 and their gating 150 um east of the SRAM 1 registers, out of the
# tag_valid[2] enable tree that runs between derand_write_word[107] and those registers
dict set anchors flags [list [expr {[lindex [dict get $anchors derand] 0] + 150}] [expr {[lindex [dict get $anchors derand] 1] - 10}]]
dict set anchors l1 [mean [list [dict get $anchors flags] [dict get $anchors count]]]
dict for {group point} $anchors {
  puts [format "eco_parity: %s group at (%.1f, %.1f) um" $group {*}$point]
}

# Collect the nets that new registers take their clock, reset and scan enable from
set core_leaves {}
set reset_nets [dict create]
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match {u_core.u_l1.*} $name] || [string match {u_core.u_derand.*} $name] || [string match {u_core.u_lbuf.*} $name]} {
    dict set reset_nets [[[$inst findITerm RESET_B] getNet] getName] [[$inst findITerm RESET_B] getNet]
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable != "NULL"} {
    dict set enable_nets [$enable getName] $enable
  }
}
foreach net [$block getNets] {
  if {[string match {clknet_leaf_*_u_core.core_clk_root} [$net getName]]} {
    lappend core_leaves $net
  }
}
puts "eco_parity: [llength $core_leaves] core_clk leaf nets, [dict size $reset_nets] reset nets, [dict size $enable_nets] scan enable nets"

# Create the nets of the patch
set new_nets [dict create]
proc patch_net {kind name} {
  if {$kind == "leaf"} {
    return [list leaf $name]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

# Create the new registers as scan flops at their groups
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set inverter_master [$db findMaster sg13g2_inv_1]
set new_insts {}
set registers {}
set leaf_pins {}
set index 0
foreach register $patch_registers {
  lassign $register name edge group data q_name
  set inst [odb::dbInst_create $block $flop_master $name]
  lappend new_insts $inst
  lappend registers [list $inst $edge $group]
  set point [dict get $anchors $group]
  place_at $inst [list [expr {[lindex $point 0] + 6.0 * ($index % 6) - 15}] [expr {[lindex $point 1] + 3.78 * (($index / 6) % 4)}]]
  [$inst findITerm Q] connect [patch_net net $q_name]
  lassign $data kind ref
  set net [patch_net $kind $ref]
  if {$kind == "leaf"} {
    lappend leaf_pins [list [$inst findITerm D] $ref]
  } else {
    [$inst findITerm D] connect $net
  }
  incr index
}

# Create the combinational cells of the new registers' cones
set cells {}
foreach cell $patch_cells {
  lassign $cell name master group connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_insts $inst
  lappend cells [list $inst $group]
  place_at $inst [dict get $anchors $group]
  foreach {pin kind ref} $connections {
    if {$kind == "leaf"} {
      lappend leaf_pins [list [$inst findITerm $pin] $ref]
    } else {
      [$inst findITerm $pin] connect [patch_net net $ref]
    }
  }
}
puts "eco_parity: [llength $registers] registers and [llength $cells] cone cells created"

# Put LBUF_PARITY on the L1 read multiplexer
# Release 1.0 reads 0 at address 0x0A, so each read data register's input becomes
# its old input OR (reg_read AND address 0x0A AND the count bit).
set decode_nor [odb::dbInst_create $block [$db findMaster sg13g2_nor4_1] eco_parity_read_nor]
set decode_and [odb::dbInst_create $block [$db findMaster sg13g2_and4_1] eco_parity_read_and]
set decode_select [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] eco_parity_read_select]
set nor_net [odb::dbNet_create $block eco_parity_read_nor_y]
set and_net [odb::dbNet_create $block eco_parity_read_and_x]
set select_net [odb::dbNet_create $block eco_parity_read_select_y]
foreach {pin bit} {A 6 B 5 C 4 D 2} {
  lappend leaf_pins [list [$decode_nor findITerm $pin] "u_core.u_ctl.reg_address\\\[$bit\\\]\$_DFFE_PN0P_"]
}
[$decode_nor findITerm Y] connect $nor_net
[$decode_and findITerm A] connect $nor_net
lappend leaf_pins [list [$decode_and findITerm B] {u_core.u_ctl.reg_address\[3\]$_DFFE_PN0P_}]
lappend leaf_pins [list [$decode_and findITerm C] {u_core.u_ctl.reg_address\[1\]$_DFFE_PN0P_}]
lappend leaf_pins [list [$decode_and findITerm D] {u_core.u_ctl.reg_read$_DFF_PN0_}]
[$decode_and findITerm X] connect $and_net
lappend leaf_pins [list [$decode_select findITerm A] {u_core.u_ctl.reg_address\[0\]$_DFFE_PN0P_}]
[$decode_select findITerm B_N] connect $and_net
[$decode_select findITerm Y] connect $select_net
foreach inst [list $decode_nor $decode_and $decode_select] {
  lappend new_insts $inst
  lappend cells [list $inst read_data]
  place_at $inst [dict get $anchors read_data]
}
set or_master [$db findMaster sg13g2_a21o_1]
for {set bit 0} {$bit < 16} {incr bit} {
  set target [find_inst "u_core.u_l1.reg_read_data\\\[$bit\\\]\$_DFFE_PN0P_"]
  set data_pin [$target findITerm D]
  set old_net [$data_pin getNet]
  set gate [odb::dbInst_create $block $or_master eco_parity_read_or_$bit]
  set gate_net [odb::dbNet_create $block eco_parity_read_data_$bit]
  $data_pin disconnect
  [$gate findITerm A1] connect $select_net
  [$gate findITerm A2] connect [dict get $new_nets "u_core.u_l1.parity_count\\\[$bit\\\]"]
  [$gate findITerm B1] connect $old_net
  [$gate findITerm X] connect $gate_net
  $data_pin connect $gate_net
  lappend new_insts $gate
  lappend cells [list $gate fixed]
  place_at $gate [centre $target]
}

# Spread the cone cells towards what they connect to
# Each cell moves to the mean of its neighbours ten times over. A word's XOR tree stays within
# 90 um of its read data registers and the rest within 150 um of the L1 logic, so the only long
# runs are the three flags'.
set leaf_points [dict create]
foreach entry $leaf_pins {
  lassign $entry iterm register
  dict set leaf_points [$iterm getInst] [centre [find_inst $register]]
}
set register_cells [dict create]
foreach entry $registers {
  lassign $entry inst edge group
  set driver [net_driver [[$inst findITerm D] getNet]]
  if {$driver != "NULL"} {
    dict set register_cells [[$driver getInst] getName] [centre $inst]
  }
}
for {set round 0} {$round < 10} {incr round} {
  foreach entry $cells {
    lassign $entry inst group
    if {$group == "fixed"} {
      continue
    }
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] != $inst} {
          lappend points [centre [$other getInst]]
        }
      }
    }
    if {[dict exists $leaf_points $inst]} {
      lappend points [dict get $leaf_points $inst]
    }
    if {[llength $points] == 0} {
      continue
    }
    set point [mean $points]
    set reach [expr {[string match word* $group] ? 90 : 150}]
    set anchor [dict get $anchors $group]
    # Keep a register's own input gate beside it
    if {[dict exists $register_cells [$inst getName]]} {
      set reach 20
      set anchor [dict get $register_cells [$inst getName]]
    }
    set x [expr {max([lindex $anchor 0] - $reach, min([lindex $anchor 0] + $reach, [lindex $point 0]))}]
    set y [expr {max([lindex $anchor 1] - $reach, min([lindex $anchor 1] + $reach, [lindex $point 1]))}]
    set point [list $x $y]
    place_at $inst $point
  }
}

# Connect the cells to release 1.0's register outputs, each at the nearest net of its buffer tree
# A register feeds the new cells through a buffer of its own, placed at the nearest pin of the
# tapped net, where its paths have less than 1 ns of setup slack in release 1.0 or the new cell
# lies over 30 um from that pin. Tapped directly, copy_stale's longer wire and slower slew
# reached the tag_valid[2] enable tree and took 74 ps from the chip's worst path.
set tapped [dict create]
set isolated [dict create]
set isolation_count 0
foreach entry $leaf_pins {
  lassign $entry iterm register
  if {[dict exists $isolated $register]} {
    $iterm connect [dict get $isolated $register]
    continue
  }
  set point [centre [$iterm getInst]]
  set q_net [[[find_inst $register] findITerm Q] getNet]
  set tree [buffer_tree $q_net]
  set net [nearest_net $tree $point]
  if {$net == "NULL"} {
    set net [split_tree $tree $point]
  }
  dict set tapped [$net getName] $net
  set nearest NULL
  set nearest_distance 1e12
  foreach other [$net getITerms] {
    set other_distance [distance $point [centre [$other getInst]]]
    if {$other_distance < $nearest_distance} {
      set nearest_distance $other_distance
      set nearest [$other getInst]
    }
  }
  set slack [get_property [get_pins "$register/Q"] slack_max]
  if {$slack >= 1.0 && $nearest_distance <= 30} {
    $iterm connect $net
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] eco_parity_isolation_$isolation_count]
  set buffer_net [odb::dbNet_create $block eco_parity_isolation_net_$isolation_count]
  incr isolation_count
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffer_net
  place_at $buffer [centre $nearest]
  lappend new_insts $buffer
  dict set isolated $register $buffer_net
  $iterm connect $buffer_net
}
puts "eco_parity: $isolation_count registers feed the new cells through buffers of their own"
puts "eco_parity: [llength $leaf_pins] inputs tapped on [dict size $tapped] nets of release 1.0"

# Clock the new registers from leaf buffers of their own
# Each group of up to 8 clock pins gets a copy of the nearest core_clk leaf buffer, hung on that
# buffer's input net and placed beside it, so the leaves of release 1.0 keep their loads and wires.
set clock_pins [dict create]
set clock_inverters 0
foreach entry $registers {
  lassign $entry inst edge group
  if {$edge == "rise"} {
    dict lappend clock_pins $group [$inst findITerm CLK]
  } else {
    # Clock a falling-edge register through its own inverter, as synthesis does
    set inverter [odb::dbInst_create $block $inverter_master eco_parity_clock_inverter_$clock_inverters]
    set inverter_net [odb::dbNet_create $block eco_parity_clock_inverted_$clock_inverters]
    $inverter_net setSigType CLOCK
    [$inverter findITerm Y] connect $inverter_net
    [$inst findITerm CLK] connect $inverter_net
    place_at $inverter [centre $inst]
    lappend new_insts $inverter
    incr clock_inverters
    dict lappend clock_pins $group [$inverter findITerm A]
  }
}
set leaf_buffers {}
foreach net $core_leaves {
  lappend leaf_buffers [[net_driver $net] getInst]
}
set clock_branches 0
dict for {group pins} $clock_pins {
  set pins [lsort -command [list apply {{a b} {
    expr {[lindex [centre [$a getInst]] 0] < [lindex [centre [$b getInst]] 0] ? -1 : 1}
  }}] $pins]
  for {set first 0} {$first < [llength $pins]} {incr first 8} {
    set chunk [lrange $pins $first [expr {$first + 7}]]
    set points {}
    foreach pin $chunk {
      lappend points [centre [$pin getInst]]
    }
    set point [mean $points]
    set best NULL
    set best_distance 1e12
    foreach leaf $leaf_buffers {
      set parent [[$leaf findITerm A] getNet]
      if {[net_loads $parent] >= 8} {
        continue
      }
      set leaf_distance [distance $point [centre $leaf]]
      if {$leaf_distance < $best_distance} {
        set best_distance $leaf_distance
        set best $leaf
      }
    }
    if {$best == "NULL"} {
      utl::error FLW 979 "No core_clk leaf buffer with room on its input near $point."
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] eco_parity_clock_leaf_$clock_branches]
    set leaf_net [odb::dbNet_create $block eco_parity_clock_leaf_net_$clock_branches]
    $leaf_net setSigType CLOCK
    incr clock_branches
    [$buffer findITerm A] connect $parent
    [$buffer findITerm X] connect $leaf_net
    foreach pin $chunk {
      $pin connect $leaf_net
    }
    place_at $buffer [centre $best]
    lappend new_insts $buffer
    lappend leaf_buffers $buffer
    dict set tapped [$parent getName] $parent
    puts [format "eco_parity: %s clocks %d pins of the %s group from %s, %.0f um from %s" [$buffer getName] \
      [llength $chunk] $group [$parent getName] $best_distance [$best getName]]
  }
}

# Reset and scan enable of the new registers
foreach entry $registers {
  lassign $entry inst edge group
  set point [centre $inst]
  set reset_net [room_net reset_nets $point RESET_B]
  [$inst findITerm RESET_B] connect $reset_net
  dict set tapped [$reset_net getName] $reset_net
  set enable_net [room_net enable_nets $point SCE]
  [$inst findITerm SCE] connect $enable_net
  dict set tapped [$enable_net getName] $enable_net
}

# Stitch the new registers into the chains
# The rising-edge registers go into a hop between two core_clk rising-edge registers beside
# bits 106:104, and the falling-edge ones ahead of the derandomizer wrapper's register of
# bit 43. Each takes the place of a hop between two registers of the same core_clk tree and
# edge, so no lockup latch is needed.
proc stitch {anchor members} {
  set scan_pin [$anchor findITerm SCD]
  set previous [$scan_pin getNet]
  set previous_driver [[net_driver $previous] getInst]
  if {[[$previous_driver getMaster] getName] == "sg13g2_dllrq_1"} {
    utl::error FLW 974 "The scan input of [$anchor getName] comes from a lockup latch."
  }
  dict set ::tapped [$previous getName] $previous
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $scan_pin disconnect
  $scan_pin connect $previous
  puts "eco_parity: [llength $members] registers stitched ahead of [$anchor getName] after [$previous_driver getName]"
}
# Order each group west to east, the count first
proc by_x {insts} {
  return [lsort -command [list apply {{a b} {
    expr {[lindex [centre $a] 0] < [lindex [centre $b] 0] ? -1 : 1}
  }}] $insts]
}
set members [dict create count {} flags {} derand {}]
foreach entry $registers {
  lassign $entry inst edge group
  dict lappend members $group $inst
}
set rising [concat [by_x [dict get $members count]] [by_x [dict get $members flags]]]
set falling [by_x [dict get $members derand]]
# Find a hop between two core_clk rising-edge registers beside bits 106:104
# derand_write_word[107] would do, but its hop runs through the tag_valid[2] enable tree.
proc core_rising {inst} {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] || [string match *sync* [$inst getName]]} {
    return 0
  }
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock != "NULL" && [string match {clknet_leaf_*_u_core.core_clk_root} [$clock getName]]}]
}
set anchor NULL
set anchor_distance 1e12
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]] || ![core_rising $inst]} {
    continue
  }
  set scan_net [[$inst findITerm SCD] getNet]
  if {$scan_net == "NULL" || [net_driver $scan_net] == "NULL" || ![core_rising [[net_driver $scan_net] getInst]]} {
    continue
  }
  set anchor_point [centre $inst]
  set spot_distance [distance $anchor_point [dict get $anchors flags]]
  if {$spot_distance < $anchor_distance} {
    set anchor_distance $spot_distance
    set anchor $inst
  }
}
if {$anchor == "NULL"} {
  utl::error FLW 980 "No hop between core_clk rising-edge registers for the new registers."
}
stitch $anchor $rising
stitch [find_inst {u_core.u_derand.g_memory\[1\].u_sram.macro_write_data\[43\]$_DFF_NN0_}] $falling

# Drive A_DIN[42:40] of derandomizer SRAM 1 from the new registers in place of their ties
set macro [find_inst {u_core.u_derand.g_memory\[1\].u_sram.u_macro}]
set removed_ties {}
foreach bit {40 41 42} {
  set pin [$macro findITerm "A_DIN\[$bit\]"]
  set tie_net [$pin getNet]
  set tie [[net_driver $tie_net] getInst]
  if {[[$tie getMaster] getName] != "sg13g2_tielo" || [net_loads $tie_net] != 1} {
    utl::error FLW 975 "A_DIN\[$bit\] of SRAM 1 is not on a tie cell of its own."
  }
  lappend removed_ties [$tie getName]
  $pin disconnect
  odb::dbInst_destroy $tie
  if {[$tie_net getWire] != "NULL"} {
    odb::dbWire_destroy [$tie_net getWire]
  }
  odb::dbNet_destroy $tie_net
  $pin connect [dict get $new_nets "u_core.u_derand.g_memory\\\[1\\\].u_sram.macro_write_data\\\[$bit\\\]"]
}
puts "eco_parity: tie cells removed: $removed_ties"
global_connect

# Legalize the new cells with every cell of release 1.0 held in place
proc legalize {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::existing [$inst getName]] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Buffer and size only the new nets
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    lappend held_insts [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $existing_nets [$net getName]] && [$net getSigType] == "SIGNAL"} {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_insts]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
report_new_paths placed
repair_design -slew_margin 10 -cap_margin 10 -verbose
legalize

# Route the long new nets at double spacing
# The three flags run up to 1.8 mm beside the tag_valid[2] enable tree, whose coupling
# capacitance at single spacing took 15 ps from the chip's worst path.
create_ndr -name eco_parity_spaced -spacing {*2} -width {*1}
set spaced 0
foreach net [$block getNets] {
  if {[dict exists $existing_nets [$net getName]] || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > 150} {
    assign_ndr -ndr eco_parity_spaced -net [$net getName]
    incr spaced
  }
}
puts "eco_parity: $spaced new nets over 150 um routed at double spacing"
estimate_parasitics -placement
report_new_paths repaired
unset_dont_touch [get_cells $held_insts]
unset_dont_touch [get_nets $held_nets]
check_placement -verbose

# Count what changed against release 1.0
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
  } elseif {[lindex [dict get $existing $name] 1] != [$inst getLocation]} {
    incr moved
  } elseif {[lindex [dict get $existing $name] 0] != [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco_parity: $added cells added, $moved moved, $resized resized before fill"
if {$moved != 0 || $resized != 0} {
  utl::error FLW 976 "A cell of release 1.0 moved or changed size."
}
if {$trial} {
  orfs_write_db $::env(RESULTS_DIR)/eco_parity_trial.odb
  puts "eco_parity: trial done"
  exit
}

# Route the changed nets again
set dirty [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [dict values $tapped] {
  dict set dirty [$net getName] $net
}
set rerouted 0
foreach net [dict values $dirty] {
  if {[dict exists $existing_nets [$net getName]]} {
    incr rerouted
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_parity: [dict size $dirty] nets to route, $rerouted of them release 1.0's"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_parity_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_parity_route_drc.rpt -verbose 1
  incr rounds
}
set violations [drt::detailed_route_num_drvs]
puts "eco_parity: $violations router violations after routing, $rounds antenna rounds"
if {![design_is_routed]} {
  utl::error FLW 977 "The ECO left unrouted nets."
}

# Put back release 1.0's fill where it is still free, then fill the gaps beside the new cells
# filler_placement is not used here: it fills over fill cells that are already in place.
set blocked {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set kept 0
set removed_fill {}
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set clear 1
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set clear 0
      break
    }
  }
  if {$clear} {
    $inst setPlacementStatus PLACED
    incr kept
  } else {
    lappend removed_fill [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orient]
    odb::dbInst_destroy $inst
  }
}

# Fill what the removed fill cells covered and the new cells do not
set site_width [[$db findMaster sg13g2_fill_1] getWidth]
set fill_count 0
foreach area $removed_fill {
  lassign $area x0 y0 x1 y1 orient
  set free [list [list $x0 $x1]]
  foreach cell $blocked {
    lassign $cell cx0 cy0 cx1 cy1
    if {$cy0 >= $y1 || $cy1 <= $y0} {
      continue
    }
    set pieces {}
    foreach piece $free {
      lassign $piece a b
      if {$cx1 <= $a || $cx0 >= $b} {
        lappend pieces $piece
        continue
      }
      if {$cx0 > $a} {
        lappend pieces [list $a $cx0]
      }
      if {$cx1 < $b} {
        lappend pieces [list $cx1 $b]
      }
    }
    set free $pieces
  }
  foreach piece $free {
    lassign $piece a b
    set x $a
    while {$x < $b} {
      set master [expr {$b - $x >= 2 * $site_width ? "sg13g2_fill_2" : "sg13g2_fill_1"}]
      set inst [odb::dbInst_create $block [$db findMaster $master] FILLER_ECO_$fill_count]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr fill_count
    }
  }
}
global_connect
puts "eco_parity: $kept fill cells of release 1.0 kept, [llength $removed_fill] removed, $fill_count added"
check_placement -verbose

# Report the result and list the new cells for the picture of the change
set added 0
set moved 0
set listing [open $::env(REPORTS_DIR)/eco_parity_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    incr added
    set box [$inst getBBox]
    puts $listing [format "%s %s %.2f %.2f %.2f %.2f" $name [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } elseif {[lindex [dict get $existing $name] 1] != [$inst getLocation]} {
    incr moved
  }
}
close $listing
puts "eco_parity: $added cells added with fill, $moved moved, [expr {[llength $removed_ties] + [llength $removed_fill]}] removed"
estimate_parasitics -global_routing
report_new_paths routed

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force [file join [file dirname $::env(PARITY_BASE_DB)] 6_1_fill.sdc] $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco_parity: done"
exit
