# Spare-cell cluster check

set limit 150.0
set fewest 40
set most 60
set failures 0
set expected {
  sg13g2_dfrbp_1 2  sg13g2_slgcp_1 1  sg13g2_nand2_1 1  sg13g2_nor2_1 1  sg13g2_and2_1 1  sg13g2_or2_1 1
  sg13g2_a21oi_1 1  sg13g2_o21ai_1 1  sg13g2_xor2_1 1  sg13g2_mux2_1 1  sg13g2_inv_1 2  sg13g2_inv_8 1
  sg13g2_buf_8 1  sg13g2_tielo 4  sg13g2_tiehi 1
}

proc result {ok message} {
  upvar #0 failures failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

proc finish {} {
  if {$::failures > 0} {
    puts "spare_check: $::failures failures"
    exit 1
  }
  puts "spare_check: all passed"
  exit 0
}

# Farthest point of a row's site centres from its nearest centre, exact
# The squared distance to the nearest centre is x^2 plus the lower envelope of one line per
# centre, so its maximum lies at an end of the row or at a corner of that envelope.
proc farthest_in_row {centres x0 x1 y} {
  set lines {}
  foreach centre [lsort -real -index 0 $centres] {
    lassign $centre cx cy
    set line [list [expr {-2.0 * $cx}] [expr {$cx * $cx + ($y - $cy) * ($y - $cy)}]]
    if {[llength $lines] > 0 && [lindex $lines end 0] == [lindex $line 0]} {
      if {[lindex $lines end 1] <= [lindex $line 1]} {
        continue
      }
      set lines [lrange $lines 0 end-1]
    }
    while {[llength $lines] >= 2} {
      lassign [lindex $lines end-1] m1 c1
      lassign [lindex $lines end] m2 c2
      lassign $line m3 c3
      if {($c3 - $c1) / ($m1 - $m3) > ($c2 - $c1) / ($m1 - $m2)} {
        break
      }
      set lines [lrange $lines 0 end-1]
    }
    lappend lines $line
  }
  set candidates [list $x0 $x1]
  for {set index 1} {$index < [llength $lines]} {incr index} {
    lassign [lindex $lines [expr {$index - 1}]] m1 c1
    lassign [lindex $lines $index] m2 c2
    set corner [expr {($c2 - $c1) / ($m1 - $m2)}]
    if {$corner > $x0 && $corner < $x1} {
      lappend candidates $corner
    }
  }
  set worst {-1.0 0.0}
  foreach x $candidates {
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, ($x - $cx) ** 2 + ($y - $cy) ** 2)}]
    }
    if {$nearest > [lindex $worst 0]} {
      set worst [list $nearest $x]
    }
  }
  return [list [expr {sqrt([lindex $worst 0])}] [lindex $worst 1]]
}

# Read the database
if {![info exists ::env(SPARE_DB)] || $::env(SPARE_DB) == ""} {
  result 0 "spare_check: SPARE_DB is not set"
  finish
}
set database $::env(SPARE_DB)
puts "spare_check: $database"
if {![file exists $database]} {
  result 0 "spare_check: $database is missing"
  finish
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Group the spare cells by their cluster index
set clusters [dict create]
set strays {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\w+$} [$inst getName] -> index]} {
    dict lappend clusters $index $inst
  } elseif {[string match spare_* [$inst getName]]} {
    lappend strays [$inst getName]
  }
}
set cell_count [tcl::mathop::+ 0 {*}[lmap {index cells} $clusters {llength $cells}]]
puts "spare_check: [dict size $clusters] clusters, $cell_count cells"
result [expr {[llength $strays] == 0}] "every spare cell names its cluster ([llength $strays] do not) [lrange $strays 0 4]"
result [expr {[dict size $clusters] >= $fewest && [dict size $clusters] <= $most}] \
  "[dict size $clusters] spare clusters (limits $fewest to $most)"
if {[dict size $clusters] == 0} {
  finish
}

# Find the scan pins, and the clock pins of the registers and gates outside the spares
set scan_nets [dict create]
set clock_nets [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set spare [string match spare_* [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SCD SCE} && [$iterm getIoType] == "INPUT" && ![string match sg13g2_slgcp_* $master]} {
      dict set scan_nets [$net getName] 1
    }
    if {!$spare && [[$iterm getMTerm] getSigType] == "CLOCK" && [$iterm getIoType] == "INPUT"} {
      dict set clock_nets [$net getName] 1
    }
  }
}

# Follow a net up through buffers and inverters to a clock net of the design
proc on_clock_tree {net} {
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    if {[$net getSigType] == "CLOCK" || [dict exists $::clock_nets [$net getName]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Nets below a clock gate's output, through the buffers the tree builder put there
proc gated_nets {iterm} {
  set nets {}
  set pending [list [$iterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net == "NULL"} {
      continue
    }
    lappend nets [$net getName]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $nets
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net == "NULL" ? "" : [$net getName]}]
}

# Check each cluster
set complete 0

# Spare cells that a metal change uses, one name a line
set used [dict create]
set used_problems [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) != ""} {
  if {![file isfile $::env(SPARE_USED)]} {
    result 0 "spare_check: $::env(SPARE_USED) is missing"
    finish
  }
  set channel [open $::env(SPARE_USED)]
  foreach name [split [string trim [read $channel]] \n] {
    dict set used [lindex $name 0] 1
  }
  close $channel
}
set centres {}
foreach index [lsort -integer [dict keys $clusters]] {
  set cells [dict get $clusters $index]
  set problems {}

  # Compare the cells with the list
  set counts [dict create]
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
  }
  foreach {master count} $expected {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} {
      lappend problems "$found $master instead of $count"
    }
  }
  foreach master [dict keys $counts] {
    if {![dict exists $expected $master]} {
      lappend problems "an extra [dict get $counts $master] $master"
    }
  }

  # Find the ties and the gate
  set lows {}
  set high ""
  set gate ""
  set flops {}
  foreach inst $cells {
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_tielo { lappend lows [net_name [$inst findITerm L_LO]] }
      sg13g2_tiehi { set high [net_name [$inst findITerm L_HI]] }
      sg13g2_slgcp_* { set gate $inst }
      sg13g2_dfrbp_* - sg13g2_sdf* { lappend flops $inst }
    }
  }
  if {[llength $lows] == 0 || $high == ""} {
    lappend problems "no tie-low or tie-high net"
  }
  foreach inst $cells {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      set tie_net [[$inst getFirstOutput] getNet]
      if {$tie_net != "NULL" && [llength [$tie_net getITerms]] > 9} {
        lappend problems "[$inst getName] drives [expr {[llength [$tie_net getITerms]] - 1}] inputs, over the fanout limit of 8"
      }
    }
  }

  # Check the gate: enable and test enable tied low, clock on the tree, free for the tree builder
  set gated ""
  if {$gate != ""} {
    set gated [gated_nets [$gate findITerm GCLK]]
    foreach pin {GATE SCE} {
      if {[net_name [$gate findITerm $pin]] ni $lows} {
        lappend problems "[$gate getName]/$pin not tied low"
      }
    }
    if {![on_clock_tree [[$gate findITerm CLK] getNet]]} {
      lappend problems "[$gate getName]/CLK on no clock net"
    }
    if {$gated == ""} {
      lappend problems "[$gate getName]/GCLK drives nothing"
    }
    if {[$gate isDoNotTouch]} {
      lappend problems "[$gate getName] is dont_touch"
    }
  }

  # Check the flops: on the gate, data low, reset inactive, off the scan chains
  foreach flop $flops {
    set name [$flop getName]
    if {[string match sg13g2_sdf* [[$flop getMaster] getName]]} {
      lappend problems "$name is a scan flop"
    }
    if {[net_name [$flop findITerm CLK]] ni $gated} {
      lappend problems "$name/CLK not on the cluster's gate"
    }
    if {[net_name [$flop findITerm D]] ni $lows} {
      lappend problems "$name/D not tied low"
    }
    if {$high == "" || [net_name [$flop findITerm RESET_B]] != $high} {
      lappend problems "$name/RESET_B not tied high"
    }
    foreach pin {Q Q_N} {
      if {[dict exists $scan_nets [net_name [$flop findITerm $pin]]]} {
        lappend problems "$name/$pin drives a scan pin"
      }
    }
    if {[$flop isDoNotTouch]} {
      lappend problems "$name is dont_touch"
    }
  }

  # Check the gates and ties: inputs tied, dont_touch
  foreach inst $cells {
    if {$inst == $gate || $inst in $flops} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] == "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
          && [net_name $iterm] ni [concat $lows [list $high]]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not tied"
      }
    }
  }

  # Take the cluster's centre from its placed and powered cells
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      lappend problems "[$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != $type)} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] on no supply net"
      }
    }
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  lappend centres [list [expr {$x_sum / [llength $cells]}] [expr {$y_sum / [llength $cells]}]]

  # Set aside what a metal change did to the cells it uses
  set kept {}
  foreach problem $problems {
    regexp {^(spare_\d+_[a-z0-9]+)} $problem -> cell
    if {[info exists cell] && [dict exists $used $cell]} {
      dict incr used_problems $cell
    } else {
      lappend kept $problem
    }
    unset -nocomplain cell
  }
  if {[llength $kept] == 0} {
    incr complete
  } else {
    result 0 "cluster $index: [join [lrange $kept 0 5] {; }]"
  }
}
result [expr {$complete == [dict size $clusters]}] "$complete of [dict size $clusters] spare clusters complete"
if {[dict size $used] > 0} {
  puts "INFO [dict size $used] spare cells used by a metal change, [dict size $used_problems] of them rewired: [lsort [dict keys $used_problems]]"
}

# Keep the spares out of the fences
set fenced {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    foreach index [dict keys $clusters] {
      foreach inst [dict get $clusters $index] {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
          lappend fenced [$inst getName]
        }
      }
    }
  }
}
result [expr {[llength $fenced] == 0}] "no spare cell inside a fence ([llength $fenced] found) [lrange $fenced 0 4]"

# Measure the farthest site from its nearest cluster, row by row
set rows [$block getRows]
if {[llength $rows] == 0} {
  result 0 "spare_check: $database has no rows"
  finish
}
set farthest {-1.0 0.0 0.0}
foreach row $rows {
  set box [$row getBBox]
  set half_site [expr {[[$row getSite] getWidth] / $dbu / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lassign [farthest_in_row $centres [expr {[$box xMin] / $dbu + $half_site}] [expr {[$box xMax] / $dbu - $half_site}] $y] \
    distance x
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance $x $y]
  }
}
lassign $farthest distance far_x far_y
puts [format "spare_check: %d clusters, %d cells, largest distance %.1f um at (%.1f, %.1f)" \
  [dict size $clusters] $cell_count $distance $far_x $far_y]
result [expr {$distance <= $limit}] [format "largest distance %.1f um from a site of %d rows to its nearest cluster (limit %.0f um)" \
  $distance [llength $rows] $limit]
finish
