# Clock tree insertion, skew and slew

set database $::env(CLOCK_DB)
set corner $::env(CORNER)
set mode $::env(MODE)
set project [file dirname [file dirname [file normalize [info script]]]]
set failures 0
puts "clock_report: $database, $corner corner, $mode mode"
if {![file exists $database]} {
  puts "FAIL clock_report: $database is missing"
  exit 1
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

# Limits per functional clock: insertion from its pad and skew
set limits {
  bc_clk   {3.5 0.6}
  core_clk {3.5 0.6}
  lnk_clk0 {2.0 0.5}
  lnk_clk1 {2.0 0.5}
  lnk_clk2 {2.0 0.5}
  lnk_clk3 {2.0 0.5}
}

# Load the corner's cells, pads and SRAMs
set flow_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_files $corner] cell_lib io_lib sram_corner
read_db $database
set block [ord::get_db_block]
read_liberty $flow_lib/$cell_lib.lib
read_liberty $flow_lib/$io_lib.lib
set macros [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getType] == "BLOCK" ? [[$inst getMaster] getName] : [continue]}
}]]
foreach macro $macros {
  read_liberty $sram_lib/${macro}_$sram_corner.lib
}

# Record the clock-path transition limit while the constraints are read
rename ::set_max_transition ::sdc_set_max_transition
set clock_path_limits {}
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list ::sdc_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $project/constraints/ptt_chip_$mode.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them from the placement
set spef [file rootname $database].spef
if {[file exists $spef]} {
  puts "clock_report: parasitics from $spef at the $corner corner's RC"
  source $project/flow/rc_corners.tcl
  set prefix [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_report_[pid]]
  read_corner_spefs $spef $prefix $corner
  file delete ${prefix}_$corner.spef
} else {
  puts "clock_report: no $spef, parasitics estimated from the placement"
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] == "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Find the pad output behind a port
proc port_pad_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "sg13g2_IOPadIn"} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  return NULL
}

# Name the functional clock of a scan clock mux from the pad behind its A0 input
proc mux_clock {inst} {
  set net [[$inst findITerm A0] getNet]
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set source [$driver getInst]
    if {[[$source getMaster] getName] == "sg13g2_IOPadIn"} {
      return [[[$source findITerm pad] getNet] getName]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walk a clock tree from its pad: every pin of its buffers, inverters, muxes and gates,
# and its register clock pins with their tree and inversion
# A cell is followed only where the clock passes it, which stops at the mux input that the
# mode deselects.
proc walk_tree {start_net tree clock} {
  set pins [list [sta_pin [net_driver $start_net]]]
  set sinks {}
  set pending [list [list $start_net $tree 0]]
  set visited [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net tree inverted
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] != "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      set output ""
      set next_tree $tree
      set next_inverted $inverted
      if {[regexp {^sg13g2_(buf_|dlygate)} $master] && $pin_name == "A"} {
        set output X
      } elseif {[string match sg13g2_inv_* $master] && $pin_name == "A"} {
        set output Y
        set next_inverted [expr {!$inverted}]
      } elseif {[string match sg13g2_mux2_* $master] && $pin_name in {A0 A1}} {
        set output X
        if {$pin_name == "A1"} {
          set next_tree [mux_clock $inst]
        }
      } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin_name == "CLK"} {
        set output GCLK
      }
      set pin [sta_pin $iterm]
      if {$output != ""} {
        lappend pins $pin
        set out_iterm [$inst findITerm $output]
        set out_pin [sta_pin $out_iterm]
        if {$clock ni [lmap passed [get_property $out_pin clocks] {get_name $passed}]} {
          continue
        }
        lappend pins $out_pin
        if {[$out_iterm getNet] != "NULL"} {
          lappend pending [list [$out_iterm getNet] $next_tree $next_inverted]
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend pins $pin
        lappend sinks [list $pin $tree $inverted]
      }
    }
  }
  return [list $pins $sinks]
}

# Walk the tree of every clock defined on a pad
set tree_pins {}
set sinks {}
set periods [dict create]
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set port [get_full_name [get_property $clock sources]]
  set net [port_pad_net $block $port]
  if {$net == "NULL"} {
    result 0 "clock [get_name $clock] has no input pad on $port"
    continue
  }
  dict set periods [get_name $clock] [get_property $clock period]
  lassign [walk_tree $net $port [get_name $clock]] pins clock_sinks
  lappend tree_pins {*}$pins
  lappend sinks {*}[lmap sink $clock_sinks {linsert $sink end [get_name $clock]}]
}

# Take each sink's latest rising arrival, less half a period behind an inversion
set insertions [dict create]
foreach sink $sinks {
  lassign $sink pin tree inverted clock
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e10 || $arrival > 1e10} {
    result 0 "no clock arrival at [get_full_name $pin]"
    continue
  }
  set insertion [expr {$arrival - ($inverted ? [dict get $periods $clock] / 2.0 : 0.0)}]
  dict lappend insertions $tree [list $insertion [get_full_name $pin] $inverted]
}

# Every register clock pin must hang from one of the six trees
# A spare flop counts once a metal change has opened its cluster gate; the others see no clock.
set registers 0
set spares_clocked {}
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    lappend spares_clocked [get_full_name $pin]
  }
  incr registers
}
puts "INFO $mode: [llength $spares_clocked] spare flops clocked[expr {[llength $spares_clocked] ? ": [lsort $spares_clocked]" : ""}]"
set reached [llength [lsort -unique [lmap sink $sinks {lindex $sink 0}]]]
result [expr {$reached == $registers}] "$mode: $reached of $registers register clock pins reached from the clock pads"
foreach tree [dict keys $insertions] {
  if {![dict exists $limits $tree]} {
    result 0 "$mode: [llength [dict get $insertions $tree]] sinks under an unknown tree '$tree'"
  }
}

# Insertion and skew per tree
# Skew is taken among the sinks of one clock edge. The pad passes a falling edge about 1 ns
# later than a rising one, which shifts the falling-edge sinks as a group; that offset is
# duty-cycle distortion on half-cycle paths, which static timing checks.
proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
foreach tree [dict keys $limits] {
  if {![dict exists $insertions $tree]} {
    result 0 "$mode: no register clock pins under $tree"
    continue
  }
  lassign [dict get $limits $tree] insertion_limit skew_limit
  set sorted [lsort -real -index 0 [dict get $insertions $tree]]
  lassign [lindex $sorted end] latest latest_pin
  if {$mode == "func"} {
    result [expr {$latest <= $insertion_limit}] [format "%s %s: insertion %.3f ns from its pad (limit %.1f), %d sinks, latest %s" \
      $corner $tree $latest $insertion_limit [llength $sorted] $latest_pin]
  } else {
    # In shift mode the tree hangs from the bc_clk pad, so its insertion is reported against no limit
    puts [format "INFO %s %s: insertion %.3f ns from the bc_clk pad in shift mode, %d sinks" $corner $tree $latest [llength $sorted]]
  }

  # Skew per clock edge
  set edges [dict create]
  foreach entry $sorted {
    dict lappend edges [expr {[lindex $entry 2] ? "falling" : "rising"}] [lindex $entry 0]
  }
  dict for {edge values} $edges {
    result [expr {[spread $values] <= $skew_limit}] [format "%s %s %s: %s-edge skew %.3f ns (limit %.1f), %d sinks from %.3f ns" \
      $corner $mode $tree $edge [spread $values] $skew_limit [llength $values] [tcl::mathfunc::min {*}$values]]
  }
  if {[dict size $edges] == 2} {
    puts [format "INFO %s %s %s: falling-edge sinks %.3f ns later than rising-edge ones on average" $corner $mode $tree \
      [expr {[mean [dict get $edges falling]] - [mean [dict get $edges rising]]}]]
  }
}

# Release targets at the slow corner, tighter than the limits
# A missed target is reported, not failed, and stands in tb/pending with its cause.
proc target {met message} {
  puts "TARGET [expr {$met ? "met" : "missed"}] $message"
}
if {$mode == "func" && $corner == "slow" && [dict exists $insertions core_clk]} {
  set core_all [lmap entry [dict get $insertions core_clk] {lindex $entry 0}]
  set core_rising [lmap entry [dict get $insertions core_clk] {expr {[lindex $entry 2] ? [continue] : [lindex $entry 0]}}]
  target [expr {[tcl::mathfunc::max {*}$core_all] <= 3.15}] [format "slow core_clk: insertion %.3f ns (target 3.15, limit 3.5)" \
    [tcl::mathfunc::max {*}$core_all]]
  target [expr {[spread $core_rising] <= 0.25}] [format "slow core_clk: rising-edge skew %.3f ns (target 0.25, limit 0.6)" \
    [spread $core_rising]]
  if {[dict exists $insertions bc_clk]} {
    set bc_rising [lmap entry [dict get $insertions bc_clk] {expr {[lindex $entry 2] ? [continue] : [lindex $entry 0]}}]
    set offset [expr {[mean $bc_rising] - [mean $core_rising]}]
    target [expr {abs($offset) <= 0.1}] [format "slow bc_clk: mean insertion %+.3f ns from core_clk's rising-edge mean (target 0.1)" $offset]
  }
}

# Relative insertion of bc_clk and core_clk
# A 3:1 crossing path sees the spread of both trees together as skew, so the rising-edge
# sinks of both are held to their skew limit.
if {$mode == "func" && [dict exists $insertions bc_clk] && [dict exists $insertions core_clk]} {
  set bc [lmap entry [dict get $insertions bc_clk] {expr {[lindex $entry 2] ? [continue] : [lindex $entry 0]}}]
  set core [lmap entry [dict get $insertions core_clk] {expr {[lindex $entry 2] ? [continue] : [lindex $entry 0]}}]
  result [expr {[spread [concat $bc $core]] <= 0.6}] [format \
    "%s bc_clk and core_clk: mean insertion %.3f and %.3f ns (core_clk minus bc_clk %+.3f), rising-edge skew across both trees %.3f ns (limit 0.6)" \
    $corner [mean $bc] [mean $core] [expr {[mean $core] - [mean $bc]}] [spread [concat $bc $core]]]
}

# Clock-path slew against the constraints' limit
set worst 0.0
set worst_pin ""
foreach pin [lsort -unique $tree_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
set pin_count [llength [lsort -unique $tree_pins]]
if {[llength $clock_path_limits] == 0} {
  puts [format "INFO %s %s: clock-path slew %.3f ns worst of %d tree pins at %s, no clock-path limit set in the constraints" \
    $corner $mode $worst $pin_count $worst_pin]
} else {
  set limit [tcl::mathfunc::min {*}$clock_path_limits]
  result [expr {$worst <= $limit}] [format "%s %s: clock-path slew %.3f ns worst of %d tree pins at %s (limit %.3f from the constraints)" \
    $corner $mode $worst $pin_count $worst_pin $limit]
}

if {$failures > 0} {
  puts "clock_report: $failures failures"
  exit 1
}
puts "clock_report: all passed"
