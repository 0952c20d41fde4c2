# Spare-cell clusters

# Every site lies within 150 um of a cluster's centre. The grid aims 10 um inside that, for the
# legalizer's moves and for the clusters moved off the macro row.
set ::spare_limit 150.0
set ::spare_reach 140.0
set ::spare_cells {
  flop0 sg13g2_dfrbp_1  flop1 sg13g2_dfrbp_1  gate sg13g2_slgcp_1
  nand2 sg13g2_nand2_1  nor2 sg13g2_nor2_1  and2 sg13g2_and2_1  or2 sg13g2_or2_1
  a21oi sg13g2_a21oi_1  o21ai sg13g2_o21ai_1  xor2 sg13g2_xor2_1  mux2 sg13g2_mux2_1
  inv0 sg13g2_inv_1  inv1 sg13g2_inv_1  inv8 sg13g2_inv_8  buf8 sg13g2_buf_8
  tielo0 sg13g2_tielo  tielo1 sg13g2_tielo  tielo2 sg13g2_tielo  tielo3 sg13g2_tielo  tiehi sg13g2_tiehi
}

# Test whether one row covers a span, at the row's lower edge, in database units
proc spare_row_covers {y x0 x1} {
  if {![dict exists $::spare_rows $y]} {
    return 0
  }
  foreach span [dict get $::spare_rows $y] {
    if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Test a cluster footprint: on whole rows, clear of fences, macros and their halos
proc spare_clear {x y} {
  set x1 [expr {$x + $::spare_width}]
  set y1 [expr {$y + 3 * $::spare_row_height}]
  for {set row 0} {$row < 3} {incr row} {
    if {![spare_row_covers [expr {$y + $row * $::spare_row_height}] $x $x1]} {
      return 0
    }
  }
  foreach box $::spare_keepouts {
    lassign $box kx0 ky0 kx1 ky1
    if {$x < $kx1 && $kx0 < $x1 && $y < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  return 1
}

# Farthest point of a row's site centres from its nearest centre, exact
# The squared distance to the nearest centre is x^2 plus the lower envelope of one line per
# centre, so its maximum lies at an end of the row or at a corner of that envelope.
proc spare_farthest {centres x0 x1 y} {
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

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Check the masters
set spare_masters [dict create]
foreach {role master_name} $::spare_cells {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    utl::error FLW 971 "Spare cell master $master_name is missing from the libraries."
  }
  dict set spare_masters $role $master
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 972 "The design already holds spare cell [$inst getName]."
  }
}

# Find the clock of the synthesized clock gates
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "sg13g2_slgcp_1" && [[$inst findITerm CLK] getNet] != "NULL"} {
    dict incr clock_nets [[[$inst findITerm CLK] getNet] getName]
  }
}
if {[dict size $clock_nets] == 0} {
  utl::error FLW 973 "No clock gate to take the spare gates' clock from."
}
set clock_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_nets] 0]]

# Collect the rows
set ::spare_rows [dict create]
set row_orients [dict create]
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set ::spare_row_height [[$row getSite] getHeight]
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $row_boxes] == 0} {
  utl::error FLW 974 "The core has no rows for spare cells."
}
set area_x0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 0}]]
set area_y0 [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 1}]]
set area_x1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 2}]]
set area_y1 [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 3}]]
set site_x0 [[$block getCoreArea] xMin]

# Collect the keep-outs: fences, macros with their halos, hard blockages
set ::spare_keepouts {}
foreach region [$block getRegions] {
  if {[$region getRegionType] == "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins [expr {$halo == "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  lappend ::spare_keepouts [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
    [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Stack the cells of a cluster in three rows, widest first onto the shortest row
set stack {{} {} {}}
set stack_widths {0 0 0}
foreach {role master} [lsort -stride 2 -index 1 -command {apply {{a b} {
  expr {[$b getWidth] - [$a getWidth]}
}}} $spare_masters] {
  set row [lindex [lsort -integer -index 1 [lmap index {0 1 2} {list $index [lindex $stack_widths $index]}]] 0 0]
  lset stack $row [linsert [lindex $stack $row] end $role]
  lset stack_widths $row [expr {[lindex $stack_widths $row] + [$master getWidth]}]
}
set ::spare_width [tcl::mathfunc::max {*}$stack_widths]

# Choose the grid with the fewest clusters whose cells' corners lie within reach of their centres
set reach [expr {$::spare_reach * $dbu}]
set area_width [expr {double($area_x1 - $area_x0)}]
set area_height [expr {double($area_y1 - $area_y0)}]
set grid {}
for {set grid_rows 1} {$grid_rows <= 20} {incr grid_rows} {
  set half_pitch_y [expr {$area_height / (2.0 * $grid_rows)}]
  if {$half_pitch_y >= $reach} {
    continue
  }
  set grid_columns [expr {int(ceil($area_width / (2.0 * sqrt($reach ** 2 - $half_pitch_y ** 2))))}]
  set pitch_x [expr {$area_width / $grid_columns}]
  set pitch_y [expr {$area_height / $grid_rows}]
  set points {}
  for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    set cell_y0 [expr {$area_y0 + $grid_row * $pitch_y}]
    for {set column 0} {$column < $grid_columns} {incr column} {
      set cell_x0 [expr {$area_x0 + $column * $pitch_x}]
      set has_sites 0
      foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 < $cell_x0 + $pitch_x && $cell_x0 < $x1 && $y0 < $cell_y0 + $pitch_y && $cell_y0 < $y1} {
          set has_sites 1
          break
        }
      }
      if {$has_sites} {
        lappend points [list [expr {$cell_x0 + $pitch_x / 2}] [expr {$cell_y0 + $pitch_y / 2}]]
      }
    }
  }
  if {$grid == "" || [llength $points] < [llength [lindex $grid 4]]} {
    set grid [list $grid_columns $grid_rows $pitch_x $pitch_y $points]
  }
}
lassign $grid grid_columns grid_rows pitch_x pitch_y points

# Put each cluster's footprint on its grid point, or else on the nearest clear place within a pitch
set row_levels [lsort -integer [dict keys $::spare_rows]]
set site_step [expr {10 * $site_width}]
set search [expr {max($pitch_x, $pitch_y)}]
set places {}
set nudged 0
foreach point $points {
  lassign $point point_x point_y
  set x [expr {$site_x0 + round(($point_x - $::spare_width / 2.0 - $site_x0) / $site_width) * $site_width}]
  set y [lindex [lsort -real -index 1 [lmap level $row_levels {
    list $level [expr {abs($level + 1.5 * $::spare_row_height - $point_y)}]
  }]] 0 0]
  if {[spare_clear $x $y]} {
    lappend places [list $x $y]
    continue
  }
  set candidates {}
  foreach level $row_levels {
    set offset_y [expr {$level + 1.5 * $::spare_row_height - $point_y}]
    if {abs($offset_y) > $search} {
      continue
    }
    set steps [expr {int($search / $site_step)}]
    for {set step -$steps} {$step <= $steps} {incr step} {
      set candidate_x [expr {$x + $step * $site_step}]
      lappend candidates [list $candidate_x $level [expr {hypot($candidate_x - $x, $offset_y)}]]
    }
  }
  set found 0
  foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate candidate_x level
    if {[spare_clear $candidate_x $level]} {
      lappend places [list $candidate_x $level]
      incr nudged
      set found 1
      break
    }
  }
  if {!$found} {
    utl::warn FLW 975 [format "No room for a spare cluster within %.0f um of (%.1f, %.1f); the point is left out." \
      [expr {$search / $dbu}] [expr {$point_x / $dbu}] [expr {$point_y / $dbu}]]
  }
}

# Build each cluster: ties, gates with inputs tied, flops on the cluster's own clock gate
# The gate's enable and test enable are tied low, so timing sees the clock stop at the gate and
# no clock at the spare flops, in both modes.
set cell_count 0
set cell_area 0.0
set centres {}
set kept {}
set index 0
foreach place $places {
  lassign $place place_x place_y
  # Spread the tied-low inputs over four ties, within the fanout limit of 8
  set lows [lmap tie {0 1 2 3} {odb::dbNet_create $block spare_${index}_low$tie}]
  set low_loads 0
  set high [odb::dbNet_create $block spare_${index}_high]
  set gated [odb::dbNet_create $block spare_${index}_gclk]
  $gated setSigType CLOCK
  set x_sum 0.0
  set y_sum 0.0
  set cells 0
  for {set row 0} {$row < 3} {incr row} {
    set y [expr {$place_y + $row * $::spare_row_height}]
    set x $place_x
    foreach role [lindex $stack $row] {
      set master [dict get $spare_masters $role]
      set inst [odb::dbInst_create $block $master spare_${index}_$role]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        switch -- [[$iterm getMTerm] getName] {
          L_LO { $iterm connect [lindex $lows [string index $role end]] }
          L_HI - RESET_B { $iterm connect $high }
          GCLK { $iterm connect $gated }
          CLK { $iterm connect [expr {$role == "gate" ? $clock_net : $gated}] }
          default {
            if {[$iterm getIoType] == "INPUT"} {
              $iterm connect [lindex $lows [expr {$low_loads / 8}]]
              incr low_loads
            }
          }
        }
      }
      $inst setOrient [dict get $row_orients $y]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$role ni {flop0 flop1 gate}} {
        lappend kept $inst
      }
      set width [$master getWidth]
      set x_sum [expr {$x_sum + ($x + $width / 2.0) / $dbu}]
      set y_sum [expr {$y_sum + ($y + $::spare_row_height / 2.0) / $dbu}]
      set x [expr {$x + $width}]
      set cell_area [expr {$cell_area + $width * $::spare_row_height / ($dbu * $dbu)}]
      incr cells
    }
  }
  lappend centres [list [expr {$x_sum / $cells}] [expr {$y_sum / $cells}]]
  incr cell_count $cells
  incr index
}

# Connect the supplies, then mark the gates and ties dont_touch
# The database connects no pin of a dont_touch cell, global_connect included, so the mark comes
# last. The flops and the clock gate stay free, since the tree builder stops at a dont_touch
# clock cell.
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Measure the farthest site from its nearest cluster
set farthest {-1.0 0.0 0.0}
foreach box $row_boxes {
  lassign [lmap value $box {expr {$value / $dbu}}] x0 y0 x1 y1
  set half_site [expr {$site_width / $dbu / 2}]
  set y [expr {($y0 + $y1) / 2}]
  lassign [spare_farthest $centres [expr {$x0 + $half_site}] [expr {$x1 - $half_site}] $y] distance x
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance $x $y]
  }
}
lassign $farthest distance far_x far_y
puts [format "spares: %d clusters on a %d x %d grid at %.1f x %.1f um pitch (%d moved off macros or fences), %d cells, %.0f um2 added, clock from %s, farthest site %.1f um from a cluster at (%.1f, %.1f)" \
  [llength $places] $grid_columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $nudged $cell_count \
  $cell_area [$clock_net getName] $distance $far_x $far_y]
if {$distance > $::spare_limit} {
  utl::error FLW 976 [format "A site lies %.1f um from the nearest spare cluster, over %.0f um." $distance $::spare_limit]
}
