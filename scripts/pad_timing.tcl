# Output pads at the board load

set signoff_out [file normalize $::env(SIGNOFF_OUT)]
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set project [file dirname [file dirname [file normalize [info script]]]]
set alternative sg13g2_IOPadOut30mA
set board_load 5.0

proc fail {message} {
  puts "FAIL pad_timing: $message"
  exit 1
}

set tool pad_timing
source $project/scripts/load_signoff.tcl
puts "pad_timing: $signoff_out, $mode mode, $corner_name corner"
set io_lib $flow_lib/$io_name.lib
set dbu [$block getDbUnitsPerMicron]

# Read a pad cell's output pin from the pad library
# Returns its drive current, capacitance limit and the four c2p to pad tables, each as
# {index_1 index_2 values}.
proc pad_view {file cell} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set begin [string first "cell ($cell)" $text]
  if {$begin < 0} {
    fail "$file has no cell $cell"
  }
  set end [string first " cell (" $text [expr {$begin + 1}]]
  set body [string range $text $begin [expr {$end < 0 ? "end" : $end}]]
  set pin [string range $body [string first "pin (pad)" $body] end]
  if {![regexp {drive_current : ([0-9.]+);} $pin -> current]
      || ![regexp {max_capacitance : ([0-9.]+);} $pin -> limit]} {
    fail "$cell in $file: no drive current or capacitance limit on its pad pin"
  }
  set view [dict create current $current limit $limit]
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    set pattern [format {%s \(\S+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);} $table]
    if {![regexp $pattern $pin -> first second values]} {
      fail "$cell in $file: no $table table"
    }
    set first [split [string map {" " ""} $first] ,]
    set second [split [string map {" " ""} $second] ,]
    set values [regexp -all -inline {[-0-9.eE+]+} $values]
    if {[llength $values] != [llength $first] * [llength $second]} {
      fail "$cell in $file: $table has [llength $values] values for a [llength $first] by [llength $second] table"
    }
    dict set view $table [list $first $second $values]
  }
  return $view
}

# Look up a table between its points, or along its outer segments beyond them
proc segment {points value} {
  set last [expr {[llength $points] - 2}]
  for {set index 0} {$index < $last && $value > [lindex $points $index+1]} {incr index} {}
  return $index
}

proc lookup {table slew load} {
  lassign $table first second values
  set row [segment $first $slew]
  set column [segment $second $load]
  set columns [llength $second]
  set x0 [lindex $first $row]
  set x1 [lindex $first $row+1]
  set y0 [lindex $second $column]
  set y1 [lindex $second $column+1]
  set u [expr {($slew - $x0) / ($x1 - $x0)}]
  set v [expr {($load - $y0) / ($y1 - $y0)}]
  set v00 [lindex $values [expr {$row * $columns + $column}]]
  set v01 [lindex $values [expr {$row * $columns + $column + 1}]]
  set v10 [lindex $values [expr {($row + 1) * $columns + $column}]]
  set v11 [lindex $values [expr {($row + 1) * $columns + $column + 1}]]
  return [expr {(1 - $u) * (1 - $v) * $v00 + (1 - $u) * $v * $v01 + $u * (1 - $v) * $v10 + $u * $v * $v11}]
}

# Measure the c2p to pad arc of one pad instance, rise and fall
# The timer's arc report gives the input slew, load, delay and slew; the delay and slew
# are then looked up in the pad's own tables and must agree within half a picosecond.
proc measure_pad {instance view label} {
  upvar #0 out out
  set file $out/dcalc.txt
  report_dcalc -from [get_pins $instance/c2p] -to [get_pins $instance/pad] -digits 5 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set results {}
  foreach {edge mark delay_table slew_table} {rise ^ cell_rise rise_transition fall v cell_fall fall_transition} {
    set at [string first "c2p $mark -> pad $mark" $text]
    if {$at < 0} {
      fail "$instance: no $edge arc in the timer's report"
    }
    set arc [string range $text $at [string first "......" $text $at]]
    if {![regexp {input_net_transition = ([0-9.]+)} $arc -> slew]
        || ![regexp {total_output_net_capacitance = ([0-9.]+)} $arc -> load]
        || ![regexp {\nDelay = ([0-9.]+)} $arc -> delay]
        || ![regexp {\nSlew = ([0-9.]+)} $arc -> out_slew]} {
      fail "$instance: cannot read the $edge arc report"
    }
    set table_delay [lookup [dict get $view $delay_table] $slew $load]
    set table_slew [lookup [dict get $view $slew_table] $slew $load]
    if {abs($table_delay - $delay) > 0.0005 || abs($table_slew - $out_slew) > 0.0005} {
      fail [format "%s %s %s: timer %.4f / %.4f ns, table %.4f / %.4f ns" $instance $label $edge $delay $out_slew \
        $table_delay $table_slew]
    }
    lappend results [list $edge $slew $load $delay $out_slew]
  }
  return $results
}

# Find the output pads and their ports
set groups {trg_d* trg_d trg_clk trg_clk rdo_d* rdo_d rdo_clk rdo_clk scan_out* scan_out}
set pads {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port [$bterm getName]
  set group ""
  foreach {pattern name} $groups {
    if {[string match $pattern $port]} {
      set group $name
      break
    }
  }
  if {$group eq ""} {
    fail "output port $port is in no pad group"
  }
  set pad ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    fail "output port $port has no pad"
  }
  lappend pads [list $port $group [$pad getName] [[$pad getMaster] getName]]
}
set pads [lsort -index 0 -dictionary $pads]
puts "pad_timing: [llength $pads] output pads"

# Place every signal and supply pad of the ring on its edge and along the perimeter
# The perimeter runs from the south-west corner east, north, west and south again.
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
set width [expr {($right - $left) / double($dbu)}]
set height [expr {($top - $bottom) / double($dbu)}]
set ring_pads {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![[$instance getMaster] isPad] || [regexp {Filler|Corner} $master]} {
    continue
  }
  set box [$instance getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $left) / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - $bottom) / $dbu}]
  set distances [list south $y east [expr {$width - $x}] north [expr {$height - $y}] west $x]
  set edge south
  foreach {side distance} $distances {
    if {$distance < [dict get $distances $edge]} {
      set edge $side
    }
  }
  set position [dict get [list south $x east [expr {$width + $y}] north [expr {2 * $width + $height - $x}] \
    west [expr {2 * $width + 2 * $height - $y}]] $edge]
  lappend ring_pads [list $position $edge [$instance getName] $master]
  dict incr ring [list $edge $master]
}
set ring_pads [lsort -real -index 0 $ring_pads]
set perimeter [expr {2 * ($width + $height)}]
dict for {key count} $ring {
  puts "pad_timing: ring [lindex $key 0] [lindex $key 1] $count"
}

# Find each output pad's nearest pad supply pads along the perimeter
set channel [open $out/ring.tsv w]
foreach pad $ring_pads {
  lassign $pad position edge instance master
  set nearest {}
  foreach supply {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
    set best ""
    foreach other $ring_pads {
      if {[lindex $other 3] ne $supply} {
        continue
      }
      set apart [expr {abs([lindex $other 0] - $position)}]
      set apart [expr {min($apart, $perimeter - $apart)}]
      if {$best eq "" || $apart < [lindex $best 0]} {
        set best [list $apart [lindex $other 2]]
      }
    }
    if {$best eq ""} {
      fail "the ring has no $supply pad"
    }
    lappend nearest [format %.0f [lindex $best 0]] [lindex $best 1]
  }
  puts $channel [join [list [format %.1f $position] $edge $instance $master {*}$nearest] \t]
  if {[string match sg13g2_IOPadOut* $master]} {
    puts [format "pad_timing: ring %-18s %-5s nearest iovdd %5s um (%s), iovss %5s um (%s)" $instance $edge {*}$nearest]
  }
}
close $channel

# Read the pad views used and the alternative
set cells [lsort -unique [concat [lmap pad $pads { lindex $pad 3 }] $alternative]]
set channel [open $out/liberty_$corner.tsv w]
foreach cell $cells {
  set view($cell) [pad_view $io_lib $cell]
  lassign [lindex [dict get $view($cell) cell_rise] 1] smallest
  set largest [lindex [lindex [dict get $view($cell) cell_rise] 1] end]
  puts $channel [join [list $corner_name $cell [dict get $view($cell) current] [dict get $view($cell) limit] \
    $smallest $largest] \t]
  puts [format "pad_timing: %s: %s mA, max_capacitance %.3f pF, tables from %s to %s pF" $cell \
    [dict get $view($cell) current] [dict get $view($cell) limit] $smallest $largest]
}
close $channel

# Measure every output pad, then the same pads as the alternative
set channel [open $out/pads_$corner.tsv w]
foreach cell_choice {design alternative} {
  foreach pad $pads {
    lassign $pad port group instance cell
    if {$cell_choice eq "alternative"} {
      replace_cell [get_cells $instance] $alternative
      set cell $alternative
    }
    foreach result [measure_pad $instance $view($cell) $cell_choice] {
      lassign $result edge slew load delay out_slew
      if {abs($load - $board_load) > 0.001} {
        fail "$port: the pad drives $load pF, not the board load of $board_load pF"
      }
      puts $channel [join [list $corner_name $port $group $instance $cell $edge $slew $load $delay $out_slew] \t]
      dict lappend measured [list $group $cell $edge] [list $delay $out_slew]
    }
  }
}
close $channel

# Summarize each pad group
dict for {key values} $measured {
  lassign $key group cell edge
  set delays [lsort -real [lmap value $values { lindex $value 0 }]]
  set slews [lsort -real [lmap value $values { lindex $value 1 }]]
  puts [format "pad_timing: %s %-8s %-20s %-4s delay %.3f-%.3f ns, slew %.3f-%.3f ns" $corner $group $cell $edge \
    [lindex $delays 0] [lindex $delays end] [lindex $slews 0] [lindex $slews end]]
}

puts "pad_timing: done"
