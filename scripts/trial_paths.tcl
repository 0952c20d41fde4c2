# Worst timing paths of a clock-tree trial database

set database [file normalize $::env(DB)]
set mode $::env(MODE)
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
set project [file dirname [file dirname [file normalize [info script]]]]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set focus [expr {[info exists ::env(FOCUS)] ? $::env(FOCUS) : {}}]

proc fail {message} {
  puts "FAIL trial_paths: $message"
  exit 1
}

if {[llength $focus] % 2} {
  fail "FOCUS is not a list of group names and endpoint patterns"
}

# Name the corner's views as load_corner.tcl does
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set names {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set views [dict create \
  slow [list slow_1p08V_125C sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C] \
  typ [list typ_1p20V_25C sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C] \
  fast [list fast_1p32V_m40C sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C]]
if {![dict exists $views $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $views $corner] corner_name cells pads macros
set libraries [list $platform/$cells.lib $platform/$pads.lib]
foreach name $names {
  lappend libraries $sram/${name}_$macros.lib
}

# Check the inputs
set sdc $project/constraints/ptt_chip_$mode.sdc
set wire_rc $project/flow/route_rc.tcl
foreach file [list $database $sdc $wire_rc {*}$libraries] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
file mkdir $out

# Load the views and the database, estimate the wires, then read the constraints
# The wires are estimated as flow/post_cts.tcl does after the clock tree, from placement
# with the project's fitted layer RC.
set started [clock seconds]
foreach library $libraries {
  read_liberty $library
}
read_db $database
source $wire_rc
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set block [ord::get_db_block]
puts "trial_paths: loaded in [expr {[clock seconds] - $started}] s"

# Record what the session read
set channel [open $out/trial.tsv w]
puts $channel [join [list database $database] \t]
puts $channel [join [list mode $mode] \t]
puts $channel [join [list corner $corner_name] \t]
puts $channel [join [list parasitics placement] \t]
puts $channel [join [list libraries [join $libraries " "]] \t]
close $channel

# Report the slow corner's setup and the fast corner's hold
set side [dict get {slow max typ max fast min} $corner]
if {[info exists ::env(CHECK)]} {
  set side [dict get {setup max hold min} $::env(CHECK)]
}
foreach {check which} {setup max hold min} {
  puts [format "trial_paths: worst %s slack %.6f ns" $check [expr {[sta::worst_slack_cmd $which] * 1e9}]]
}
puts "trial_paths: $database, $mode mode, $corner_name corner, $path_count worst [dict get {max setup min hold} $side] paths"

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
# A search frees the paths of the one before, so the side whose paths are reported comes last.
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
  puts "trial_paths: [llength $ends] $which endpoints"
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

# Write the path reports in the sign-off session's format
set channel [open $out/paths.rpt w]
close $channel
foreach target $targets {
  report_checks -path_delay $side -to $target -format full -fields {input_pins net fanout cap slew} \
    -digits 4 >> $out/paths.rpt
}
puts "trial_paths: [llength $selected] paths written to $out/paths.rpt"
set channel [open $out/focus.rpt w]
close $channel
foreach target $focus_targets {
  report_checks -path_delay $side -to $target -format full -fields {input_pins net fanout cap slew} \
    -digits 4 >> $out/focus.rpt
}
puts "trial_paths: [llength $focus_targets] focus groups written to $out/focus.rpt"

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
puts "trial_paths: [llength $macro_pins] macro pin endpoints, [dict size $drivers] launch registers"

# Measure the nets on the paths and the macro input trees by their placed pins
# Nothing is routed yet, so a net's length is the half perimeter of its pins' box.
set nets [dict merge $path_nets $tree_nets]
set dbu [$block getDbUnitsPerMicron]
set channel [open $out/nets.tsv w]
foreach name [dict keys $nets] {
  set db_net [sta::sta_to_db_net [dict get $nets $name]]
  set xs {}
  set ys {}
  foreach iterm [$db_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$db_net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    fail "net $name has no placed pins"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  puts $channel [join [list $name [format %.2f $length] [$db_net getTermCount]] \t]
}
close $channel
puts "trial_paths: [dict size $nets] net lengths written"

puts "trial_paths: done in [expr {[clock seconds] - $started}] s"
