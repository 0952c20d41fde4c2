# Clock gate feeds

# The tree builder takes each gate's clock pin for a leaf and hangs the gate's own tree below it,
# so the gated registers came about 0.15 ns after the free ones, and it balanced the free
# register tree against the deeper gate branch with buffers of one load, which delayed the
# falling-edge registers too. Here those buffers go, the gate branch is built again from the
# root, and the gates' registers then arrive with the free rising-edge ones. No net gets more
# than 8 loads, since the flow would split it again with a buffer ahead of the registers below.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set delay_master [[ord::get_db] findMaster sg13g2_buf_4]
set feed_margin $::env(GATE_FEED_MARGIN)

proc feed_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# Output net of a buffer, or NULL for a dummy load
proc feed_output {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output == "NULL" ? "NULL" : [$output getNet]}]
}

proc feed_loads {net} {
  return [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
}

# Rising-edge clock arrival at a pin, slow corner
proc feed_arrival {pin} {
  set vertex [lindex [sta::Pin_vertices [sta::find_pin $pin]] end]
  set iterator [$vertex path_iterator rise max]
  set arrival ""
  while {[$iterator has_next]} {
    set path [$iterator next]
    lassign [$path tag] index scene transition clock edge
    if {$scene == "slow" && [string first "(clock" [$path tag]] >= 0 && $edge != "v"} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $iterator finish
  return $arrival
}

# Clock pins of the registers below a gate, through its buffers
proc feed_gated_pins {gate} {
  set pins {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [feed_loads $net] {
      set inst [$iterm getInst]
      if {[feed_is_buffer $inst]} {
        if {[feed_output $inst] != "NULL"} {
          lappend nets [feed_output $inst]
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc feed_mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

# Find the root of the core_clk tree, the first cell above the gates that is not a buffer
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  list [[$inst getMaster] getName] $inst
}] {sg13g2_slgcp_*}]
set gates [lmap entry $gates {lindex $entry 1}]
set net [[[lindex $gates 0] findITerm CLK] getNet]
while {[feed_is_buffer [[$net getFirstOutput] getInst]]} {
  set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
set root_net $net
puts "cts: core_clk tree root [$root_net getName], driven by [[[$root_net getFirstOutput] getInst] getName]"

set bypassed 0
if {$::feed_pass == 1} {
  # Bypass the buffers of one buffer load below the first stage
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [feed_loads $net] {
      set inst [$iterm getInst]
      if {![feed_is_buffer $inst]} {
        continue
      }
      set output [feed_output $inst]
      if {$output == "NULL"} {
        continue
      }
      set loads [feed_loads $output]
      if {$net != $root_net && [llength $loads] == 1 && [feed_is_buffer [[lindex $loads 0] getInst]]
          && [llength [feed_loads $net]] < 8} {
        set load [lindex $loads 0]
        $load disconnect
        $load connect $net
        puts "cts: [$inst getName] bypassed ahead of [[$load getInst] getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr bypassed
        lappend nets $net
        break
      }
      lappend nets $output
    }
  }
  estimate_parasitics -placement
  sta::find_timing
}

# Take the free rising-edge registers' mean as the target
set gated_pins [dict create]
foreach gate $gates {
  foreach pin [feed_gated_pins $gate] {
    dict set gated_pins $pin 1
  }
}
set free {}
foreach entry [dict get [clock_sink_arrivals] [list core_clk slow]] {
  lassign $entry group arrival pin
  set iterm [sta::sta_to_db_pin $pin]
  if {$group == "registers" && ![dict exists $gated_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
    lappend free $arrival
  }
}
set target [feed_mean $free]
puts [format "cts: %d free rising-edge core_clk registers at %.3f to %.3f ns, mean %.3f ns, slow corner" \
  [llength $free] [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] $target]

# Delay the free rising-edge registers a stage, once
# On the extracted chip the free tree ran about 0.2 ns faster than its estimate here, against
# 0.02 ns for the gated branches, whose delay is mostly the weak gate's. So every free rising-edge
# register, on a leaf or on a net that also feeds buffers, gets a buffer between it and its net.
# The falling-edge registers behind their inverters are not delayed.
if {$::feed_pass == 1} {
  set arrivals [dict create]
  foreach entry [dict get [clock_sink_arrivals] [list core_clk slow]] {
    lassign $entry group arrival pin
    set iterm [sta::sta_to_db_pin $pin]
    if {$group == "registers"} {
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
    }
  }
  set delayed 0
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set free_loads {}
    foreach iterm [feed_loads $net] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[feed_is_buffer $inst]} {
        if {[feed_output $inst] != "NULL"} {
          lappend nets [feed_output $inst]
        }
      } elseif {[dict exists $arrivals $pin] && ![dict exists $gated_pins $pin]} {
        lappend free_loads $iterm
      }
    }
    if {[llength $free_loads] > 0} {
      set buffer [odb::dbInst_create $block $delay_master clkbuf_free_$delayed]
      set feed [odb::dbNet_create $block clknet_free_$delayed]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $feed
      foreach iterm $free_loads {
        $iterm disconnect
        $iterm connect $feed
      }
      place_at_centre $buffer $free_loads
      incr delayed
    }
  }
  estimate_parasitics -placement
  sta::find_timing
  puts "cts: $delayed buffers put ahead of the free rising-edge registers"
}

# Build the gate branch again as a fanout-8 tree of three levels
# The builder hung the gates five buffer levels below the root, each driver with four of them.
# Taken off, the old branch goes, and the gates are clustered by place under new buffers, eight
# a buffer, the buffers again eight a buffer, and the top buffer on the root net.
if {$::feed_pass == 1} {
  foreach gate $gates {
    [$gate findITerm CLK] disconnect
  }
  set removed 1
  set dropped 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![feed_is_buffer $inst] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [feed_output $inst]
      set loads [expr {$output == "NULL" ? {} : [feed_loads $output]}]
      if {[llength [lsearch -all -inline -not [lmap iterm $loads {[$iterm getInst] getName}] clkload*]] == 0} {
        foreach iterm $loads {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbInst_destroy $inst
        if {$output != "NULL"} {
          odb::dbNet_destroy $output
        }
        incr dropped
        set removed 1
      }
    }
  }

  set sinks [lmap gate $gates {$gate findITerm CLK}]
  set levels {}
  while {1} {
    set parts [expr {([llength $sinks] + 7) / 8}]
    set level [llength $levels]
    set drivers {}
    set index 0
    foreach cluster [split_sinks $sinks $parts] {
      set buffer [odb::dbInst_create $block $trunk_master clkbuf_gate_${level}_$index]
      set net [odb::dbNet_create $block clknet_gate_${level}_$index]
      $net setSigType CLOCK
      [$buffer findITerm X] connect $net
      foreach sink $cluster {
        $sink connect $net
      }
      place_at_centre $buffer $cluster
      lappend drivers [$buffer findITerm A]
      incr index
    }
    lappend levels [lmap iterm $drivers {$iterm getInst}]
    set sinks $drivers
    if {[llength $sinks] == 1} {
      break
    }
  }

  # Put the top buffer by the root's driver, to keep the root net short
  [lindex $sinks 0] connect $root_net
  set top [[lindex $sinks 0] getInst]
  set root_driver [[$root_net getFirstOutput] getInst]
  lassign [$root_driver getLocation] root_x root_y
  $top setLocation $root_x $root_y
  global_connect
  estimate_parasitics -placement
  sta::find_timing
  puts "cts: gate branch rebuilt with [join [lreverse [lmap level $levels {llength $level}]] " / "] buffers, $dropped old buffers removed"
}

# Give back the clock to gates whose enables the earlier clock leaves short of the margin
# This runs after the first repair, when the slack left is the enable logic's own.
set delayed_gates 0
if {$::feed_pass == 2} {
  foreach gate $gates {
    set paths [find_timing_paths -to [sta::find_pin "[$gate getName]/GATE"] -scene slow -path_delay max -group_path_count 1]
    if {[llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $feed_margin} {
      continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set buffer [odb::dbInst_create $block $trunk_master clkbuf_gate_late_$delayed_gates]
    set net [odb::dbNet_create $block clknet_gate_late_$delayed_gates]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $net
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    place_at_centre $buffer [list [$gate findITerm CLK]]
    incr delayed_gates
  }
  global_connect
  estimate_parasitics -placement
  sta::find_timing
  puts "cts: $delayed_gates gates given a later clock for their enables"
}

# Report the gated registers against the free ones
set gated {}
foreach gate $gates {
  foreach pin [feed_gated_pins $gate] {
    set arrival [feed_arrival $pin]
    if {$arrival != ""} {
      lappend gated $arrival
    }
  }
}
puts [format "cts: feed pass %d, %d buffers bypassed" $::feed_pass $bypassed]
puts [format "cts: gated registers at %.3f to %.3f ns, mean %.3f ns, against %.3f ns for the free ones, slow corner" \
  [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [feed_mean $gated] $target]
