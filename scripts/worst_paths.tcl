# Worst timing paths of a signed-off chip

set signoff_out [file normalize $::env(SIGNOFF_OUT)]
set mode $::env(MODE)
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
set project [file dirname [file dirname [file normalize [info script]]]]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set focus [expr {[info exists ::env(FOCUS)] ? $::env(FOCUS) : {}}]

proc fail {message} {
  puts "FAIL worst_paths: $message"
  exit 1
}

if {[llength $focus] % 2} {
  fail "FOCUS is not a list of group names and endpoint patterns"
}

set tool worst_paths
source $project/scripts/load_signoff.tcl

# Report the slow corner's setup and the fast corner's hold
set side [dict get {slow max typ max fast min} $corner]
if {[info exists ::env(CHECK)]} {
  set side [dict get {setup max hold min} $::env(CHECK)]
}
puts "worst_paths: $signoff_out, $mode mode, $corner_name corner, $path_count worst [dict get {max setup min hold} $side] paths"

proc pin_name {pin} {
  return [get_full_name $pin]
}

proc is_port {pin} {
  return [$pin is_top_level_port]
}

proc sta_target {name} {
  return [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
}

# Collect every endpoint's worst path on both sides
# Each side keeps the worst path per check role for the sign-off comparison, the macro pin
# endpoints, and the endpoints ranked by slack. A search frees the paths of the one before,
# so the side whose paths are reported comes last.
set macro_pins {}
foreach which [expr {$side eq "max" ? {min max} : {max min}}] {
  set ends [find_timing_paths -path_delay $which -group_path_count 100000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no $which paths"
  }
  set ranked($which) {}
  set worst_role($which) {}
  foreach end $ends {
    set pin [$end pin]
    set slack [expr {[$end slack] * 1e9}]
    set role [$end check_role]
    set start [pin_name [get_property $end startpoint]]
    set port [is_port $pin]
    set key [list $role $port]
    if {![dict exists $worst_role($which) $key] || $slack < [lindex [dict get $worst_role($which) $key] 0]} {
      dict set worst_role($which) $key [list $slack [pin_name $pin] $start]
    }
    lappend ranked($which) [list $slack $end [pin_name $pin] $start $role]
    if {!$port} {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock]} {
        lappend macro_pins [list $which $slack $role [pin_name $pin] $start]
      }
    }
  }
  set ranked($which) [lsort -real -index 0 $ranked($which)]
  puts "worst_paths: [llength $ends] $which endpoints"
}

# Write the worst path of each check role
set channel [open $out/roles.tsv w]
foreach which {max min} {
  dict for {key value} $worst_role($which) {
    puts $channel [join [list $which {*}$key {*}$value] \t]
  }
}
close $channel

# Keep the nets of a data path, which the path lists from its end back to the clock source
set path_nets {}
proc keep_nets {end} {
  upvar #0 path_nets path_nets
  set start [get_property $end startpoint]
  foreach path_pin [[$end path] pins] {
    if {![is_port $path_pin] && [sta::pin_direction $path_pin] eq "output"} {
      set net [get_nets -quiet -of_objects $path_pin]
      if {[llength $net] == 1 && $net ne "NULL"} {
        dict set path_nets [get_full_name $net] $net
      }
    }
    if {$path_pin eq $start} {
      break
    }
  }
}

# Rank the worst paths, one per endpoint
set selected [lrange $ranked($side) 0 [expr {$path_count - 1}]]
set channel [open $out/paths.tsv w]
set rank 0
set targets {}
foreach item $selected {
  lassign $item slack end pin_name start role
  incr rank
  puts $channel [join [list $rank [format %.6f $slack] $role $start $pin_name] \t]
  keep_nets $end
  lappend targets [sta_target $pin_name]
}
close $channel

# Find the worst endpoint of each focus group
# A group names endpoints by a pattern of pin names, and its worst path is reported like
# the ranked ones.
set channel [open $out/focus.tsv w]
set focus_targets {}
foreach {name pattern} $focus {
  set members [lsearch -all -inline -glob -index 2 $ranked($side) $pattern]
  if {[llength $members] == 0} {
    fail "focus group $name: no $side endpoint matches $pattern"
  }
  lassign [lindex $members 0] slack end pin_name start role
  puts $channel [join [list $name $pattern [llength $members] [format %.6f $slack] $role $start $pin_name] \t]
  lappend focus_targets [sta_target $pin_name]
  keep_nets $end
}
close $channel

# Write the path reports
set channel [open $out/paths.rpt w]
close $channel
foreach target $targets {
  report_checks -path_delay $side -to $target -format full -fields {input_pins net fanout cap slew} \
    -digits 4 >> $out/paths.rpt
}
puts "worst_paths: [llength $selected] paths written to $out/paths.rpt"
set channel [open $out/focus.rpt w]
close $channel
foreach target $focus_targets {
  report_checks -path_delay $side -to $target -format full -fields {input_pins net fanout cap slew} \
    -digits 4 >> $out/focus.rpt
}
puts "worst_paths: [llength $focus_targets] focus groups written to $out/focus.rpt"

# Follow a register's output through buffers and inverters to its loads
proc fan_tree {instance} {
  set nets {}
  set loads {}
  set buffers 0
  set waiting [list $instance]
  while {[llength $waiting]} {
    set waiting [lassign $waiting cell]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      foreach net [get_nets -quiet -of_objects $pin] {
        lappend nets $net
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set load_cell [$load instance]
          set master [[sta::sta_to_db_inst $load_cell] getMaster]
          if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
            incr buffers
            lappend waiting $load_cell
          } else {
            lappend loads [pin_name $load]
          }
        }
      }
    }
  }
  return [list $nets $loads $buffers]
}

# Trace the launch registers of every macro input
set channel [open $out/macro_pins.tsv w]
set drivers {}
foreach item $macro_pins {
  puts $channel [join $item \t]
  set start [lindex $item 4]
  if {[regexp {^(.*)/[^/]+$} $start -> register]} {
    dict set drivers $register 1
  }
}
close $channel
set channel [open $out/macro_drivers.tsv w]
set tree_nets {}
foreach register [dict keys $drivers] {
  set cell [get_cells $register]
  if {[llength $cell] != 1} {
    fail "launch register $register not found"
  }
  lassign [fan_tree $cell] nets loads buffers
  set first [lindex $nets 0]
  set fanout [llength [get_pins -quiet -of_objects $first -filter "direction == input"]]
  set macro_loads [lmap load $loads {
    expr {[[[sta::sta_to_db_inst [[get_pins $load] instance]] getMaster] isBlock] ? $load : [continue]}
  }]
  puts $channel [join [list $register $fanout $buffers [llength $loads] [llength $macro_loads] \
    [join [lmap net $nets { get_full_name $net }] " "] [join $macro_loads " "]] \t]
  foreach net $nets {
    dict set tree_nets [get_full_name $net] $net
  }
}
close $channel
puts "worst_paths: [llength $macro_pins] macro pin endpoints, [dict size $drivers] launch registers"

# Measure the routed length of the nets on the paths and the macro input trees
set nets [dict merge $path_nets $tree_nets]
set csv $out/wire_length.csv
file delete $csv
report_wire_length -net [dict values $nets] -detailed_route -file $csv
set channel [open $csv]
set lengths {}
foreach line [lrange [split [read $channel] \n] 1 end] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^\S+:\s+(\S+)\s+(\S+)\s+(\d+)\s*$} $line -> name length pins]} {
    fail "cannot read the wire length line '$line'"
  }
  dict set lengths [string map {\\ {}} $name] [list $length $pins]
}
close $channel
set channel [open $out/nets.tsv w]
foreach name [dict keys $nets] {
  # Count a bond pad net, which has no signal routing, as 0 um
  set db_net [sta::sta_to_db_net [dict get $nets $name]]
  if {![dict exists $lengths $name] && [$db_net getBTermCount] > 0 && [$db_net getWire] eq "NULL"} {
    dict set lengths $name [list 0 [$db_net getTermCount]]
  }
  if {![dict exists $lengths $name]} {
    fail "no routed length for net $name"
  }
  puts $channel [join [list $name {*}[dict get $lengths $name]] \t]
}
close $channel
puts "worst_paths: [dict size $nets] net lengths written"

puts "worst_paths: done in [expr {[clock seconds] - $started}] s"
