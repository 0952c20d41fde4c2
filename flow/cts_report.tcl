# Clock insertion and skew

# Collect the clock arrival of every register and macro clock pin, for each clock and corner
# The insertion counts from the clock's own edge at the pad, so a sink behind an inverter
# has the half period taken off (every clock has the default waveform). The scene and
# the clock edge are read from the path tag.
proc clock_sink_arrivals {{pins ""}} {
  if {$pins == ""} {
    set pins [all_registers -clock_pins]
  }
  sta::find_timing
  set arrivals [dict create]
  foreach pin $pins {
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      set tag [$path tag]
      if {[string first "(clock" $tag] < 0} {
        continue
      }
      lassign $tag index scene transition clock edge
      set arrival [expr {[$path arrival] * 1e9}]
      if {$edge == "v"} {
        set arrival [expr {$arrival - [get_property [get_clocks $clock] period] / 2}]
      }
      set macro [[[sta::sta_to_db_inst [sta::Pin_instance $pin]] getMaster] isBlock]
      set group [expr {$macro ? "macros" : $edge == "v" ? "inverted" : "registers"}]
      dict lappend arrivals [list $clock $scene] [list $group $arrival $pin]
    }
    $iterator finish
  }
  return $arrivals
}

# Summarize a list of group, arrival and pin entries
proc arrival_summary {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$total / [llength $values]}] $high]
}

# Report insertion and skew per clock and corner
# Skew counts the rising-edge registers and the macros; registers behind an inverter are
# reported apart, since the input pad delays the falling edge more than the rising one.
proc report_clock_insertion {stage} {
  set arrivals [clock_sink_arrivals]
  foreach key [lsort [dict keys $arrivals]] {
    lassign $key clock scene
    set entries [dict get $arrivals $key]
    set balanced [lsearch -all -inline -not -index 0 $entries inverted]
    lassign [arrival_summary $balanced] count low mean high
    set line [format "%s: clock %-9s %-4s %5d sinks, insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
      $stage $clock $scene $count $low $high $mean [expr {$high - $low}]]
    foreach group {registers macros inverted} {
      set members [lsearch -all -inline -index 0 $entries $group]
      if {[llength $members] > 0 && [llength $members] < [llength $entries]} {
        lassign [arrival_summary $members] count low mean high
        append line [format ", %s %d at %.3f to %.3f" $group $count $low $high]
      }
    }
    puts $line
  }
}

# Worst and total slack of a path group at one corner
proc group_slack {group scene delay} {
  set paths [find_timing_paths -path_group $group -scene $scene -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $group -scene $scene -path_delay $delay -group_path_count 1]
  if {[llength $worst] == 0} {
    return [list none 0.0 0]
  }
  return [list [get_property [lindex $worst 0] slack] $total [llength $paths]]
}

# Report setup at the slow corner and hold at both, per clock
proc report_clock_slack {stage} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    # Leave the forwarded clocks to make ddr-margin, since with both corners loaded their
    # latency mixes the corners and reads about 2 ns short
    if {[get_property [get_clocks $clock] is_generated]} {
      puts "$stage: clock $clock forwarded, its outputs are timed one corner at a time by make ddr-margin"
      continue
    }
    lassign [group_slack $clock slow max] setup total failing
    lassign [group_slack $clock slow min] hold_slow
    lassign [group_slack $clock fast min] hold_fast
    puts [format "%s: clock %-9s setup WNS %6s ns TNS %9.3f ns (%d failing), hold worst %6s ns slow, %6s ns fast" \
      $stage $clock [format_slack $setup] $total $failing [format_slack $hold_slow] [format_slack $hold_fast]]
  }
}

# Print a slack, or none for a group without paths
proc format_slack {slack} {
  if {$slack == "none"} {
    return $slack
  }
  return [format %.3f $slack]
}

# Report the worst setup and hold at the SRAM inputs
proc report_sram_inputs {stage} {
  set pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"]
  foreach {scene delay} {slow max slow min fast min} {
    set path [find_timing_paths -to $pins -scene $scene -path_delay $delay -group_path_count 1]
    if {[llength $path] > 0} {
      set check [expr {$delay == "max" ? "setup" : "hold"}]
      puts [format "%s: SRAM inputs %s worst %.3f ns %s, at %s" $stage $check [get_property [lindex $path 0] slack] \
        $scene [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
  }
}

# Report the clock gates, their registers and the worst setup and hold at their enables
proc report_clock_gates {stage} {
  set gates [get_cells -quiet -filter "ref_name =~ sg13g2_slgcp_*" *]
  set gated 0
  foreach gate $gates {
    set net [[sta::sta_to_db_inst $gate] findITerm GCLK]
    set pending [list [$net getNet]]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {$net == "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $output != "NULL"} {
          lappend pending [$output getNet]
        } elseif {[[$iterm getMTerm] getSigType] == "CLOCK"} {
          incr gated
        }
      }
    }
  }
  puts [format "%s: %d clock gates, %d gated registers" $stage [llength $gates] $gated]
  set pins [get_pins -of_objects $gates -filter "name == GATE"]
  foreach {scene delay} {slow max slow min fast min} {
    set path [find_timing_paths -to $pins -scene $scene -path_delay $delay -group_path_count 1]
    if {[llength $path] > 0} {
      set check [expr {$delay == "max" ? "setup" : "hold"}]
      puts [format "%s: clock gate enables %s worst %.3f ns %s, at %s" $stage $check [get_property [lindex $path 0] slack] \
        $scene [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
  }
}
