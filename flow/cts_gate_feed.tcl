# Clock gate feeds

# The tree builder takes each gate's clock pin for a leaf and hangs the gate's own tree below it,
# so the gated registers came about 0.15 ns after the free ones, and it balanced the free
# register tree against the deeper gate branches with a buffer of one load, which delayed the
# falling-edge registers too. Here that buffer goes, and each gate is fed from a branch buffer
# added higher in the tree, so that its registers arrive with the free rising-edge ones. No net
# gets more than 8 loads, since the flow would split it again with a buffer ahead of the
# registers below.
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set feed_margin $::env(GATE_FEED_MARGIN)
set branch_delay $::env(GATE_FEED_BUFFER_DELAY)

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

proc feed_net_arrival {net} {
  set driver [$net getFirstOutput]
  return [feed_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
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

# Delay the early free registers, once
# Registers on a net that also feeds buffers come a stage early, so they get a buffer of their
# own.
if {$::feed_pass == 1} {
  set arrivals [dict create]
  foreach entry [dict get [clock_sink_arrivals] [list core_clk slow]] {
    lassign $entry group arrival pin
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
  }
  set delayed 0
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set early {}
    set leaf 1
    foreach iterm [feed_loads $net] {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[feed_is_buffer $inst]} {
        set leaf 0
        if {[feed_output $inst] != "NULL"} {
          lappend nets [feed_output $inst]
        }
      } elseif {[dict exists $arrivals $pin] && ![dict exists $gated_pins $pin]
                && [dict get $arrivals $pin] < $target - 0.1} {
        lappend early $iterm
      }
    }

    if {!$leaf && [llength $early] > 0} {
      set buffer [odb::dbInst_create $block $branch_master clkbuf_early_$delayed]
      set feed [odb::dbNet_create $block clknet_early_$delayed]
      $feed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $feed
      foreach iterm $early {
        $iterm disconnect
        $iterm connect $feed
      }
      place_at_centre $buffer $early
      incr delayed
    }
  }
  estimate_parasitics -placement
  sta::find_timing
  puts "cts: $delayed buffers put ahead of early registers"
}

# Choose each gate's feed: the lowest net above it from which a new branch buffer reaches the
# time its registers need, or a little earlier, but no earlier than its enable's setup slack
# less the margin allows. The branch buffers are then sized down to delay them onto the target.
set plan [dict create]
foreach gate $gates {
  set name [$gate getName]
  set clock [feed_arrival $name/CLK]
  set registers [lmap pin [feed_gated_pins $gate] {feed_arrival $pin}]
  set registers [lsearch -all -inline -not $registers ""]
  if {$clock == "" || [llength $registers] == 0} {
    continue
  }
  set paths [find_timing_paths -to [sta::find_pin $name/GATE] -scene slow -path_delay max -group_path_count 1]
  set slack [expr {[llength $paths] > 0 ? [get_property [lindex $paths 0] slack] : 10.0}]
  if {$::feed_pass == 2 && [feed_mean $registers] < $target + 0.05} {
    continue
  }
  set wanted [expr {$clock - ([feed_mean $registers] - $target)}]
  set limit [expr {max($wanted, $clock - max(0.0, $slack - $feed_margin))}]

  # Walk up the tree
  set net [[$gate findITerm CLK] getNet]
  set chosen ""
  while {$net != $root_net} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    set arrival [expr {[feed_net_arrival $net] + $branch_delay}]
    if {$arrival < $limit - 0.03} {
      break
    }
    set chosen $net
    if {$arrival <= $wanted + 0.03} {
      break
    }
  }
  if {$chosen == ""} {
    continue
  }
  dict lappend plan [$chosen getName] [list $gate $clock $wanted]
}

# Take the gates off their old branches and remove the buffers left without loads
set protected [dict create]
dict for {net_name members} $plan {
  dict set protected [[[[$block findNet $net_name] getFirstOutput] getInst] getName] 1
  foreach member $members {
    [[lindex $member 0] findITerm CLK] disconnect
  }
}
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![feed_is_buffer $inst] || ![string match clkbuf_* [$inst getName]] || [dict exists $protected [$inst getName]]} {
      continue
    }
    set output [feed_output $inst]
    if {$output == "NULL" || [llength [feed_loads $output]] == 0} {
      odb::dbInst_destroy $inst
      if {$output != "NULL"} {
        odb::dbNet_destroy $output
      }
      incr dropped
      set removed 1
    }
  }
}

# Hang the gates of each feed net on branch buffers of at most 8 gates each
# A feed net without room for all of them passes the rest to the net below it.
set branches {}
set moved 0
set pending [dict keys $plan]
while {[llength $pending] > 0} {
  set net_name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set members [dict get $plan $net_name]
  set net [$block findNet $net_name]
  set room [expr {8 - [llength [feed_loads $net]]}]
  set parts [expr {([llength $members] + 7) / 8}]
  if {$parts > $room} {
    set members [lsort -real -index 2 $members]
    set rest [lrange $members [expr {8 * max(0, $room)}] end]
    set members [lrange $members 0 [expr {8 * max(0, $room) - 1}]]
    set parts [expr {max(0, $room)}]
    set below ""
    foreach iterm [feed_loads $net] {
      if {[feed_is_buffer [$iterm getInst]] && [feed_output [$iterm getInst]] != "NULL"
          && [llength [feed_loads [feed_output [$iterm getInst]]]] < 8} {
        set below [feed_output [$iterm getInst]]
      }
    }
    if {$below == ""} {
      utl::error FLW 954 "No room below $net_name for [llength $rest] clock gates."
    }
    puts "cts: $net_name has room for $room branch buffers, [llength $rest] gates go to [$below getName]"
    dict lappend plan [$below getName] {*}$rest
    if {[lsearch $pending [$below getName]] < 0} {
      lappend pending [$below getName]
    }
  }
  if {$parts == 0} {
    continue
  }
  set sinks [lmap member $members {[lindex $member 0] findITerm CLK}]
  foreach cluster [split_sinks $sinks $parts] {
    set index "${::feed_pass}_[llength $branches]"
    set buffer [odb::dbInst_create $block $branch_master clkbuf_gate_feed_$index]
    set feed [odb::dbNet_create $block clknet_gate_feed_$index]
    $feed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    foreach sink $cluster {
      $sink connect $feed
      incr moved
    }
    # Place it halfway from the feed's driver to its gates, to share the wire between the two
    place_at_centre $buffer $cluster
    lassign [$buffer getLocation] gates_x gates_y
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    $buffer setLocation [expr {($gates_x + $driver_x) / 2}] [expr {($gates_y + $driver_y) / 2}]
    lappend branches $buffer
  }
}
global_connect
estimate_parasitics -placement
sta::find_timing

# Size the branch buffers down, one step a round, while their gates' registers are early
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach buffer $branches {
    set residuals {}
    foreach iterm [feed_loads [[$buffer findITerm X] getNet]] {
      set registers [lmap pin [feed_gated_pins [$iterm getInst]] {feed_arrival $pin}]
      lappend residuals [expr {[feed_mean [lsearch -all -inline -not $registers ""]] - $target}]
    }
    set step [expr {[lsearch $sizes [[$buffer getMaster] getName]] + 1}]
    if {[feed_mean $residuals] < -0.06 && $step < [llength $sizes]} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes $step]]
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
  estimate_parasitics -placement
  sta::find_timing
  puts "cts: $resized branch buffers sized down"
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
puts [format "cts: feed pass %d, %d buffers bypassed, %d gates moved to %d branch buffers, %d idle buffers removed" \
  $::feed_pass $bypassed $moved [llength $branches] $dropped]
puts [format "cts: gated registers at %.3f to %.3f ns, mean %.3f ns, against %.3f ns for the free ones, slow corner" \
  [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [feed_mean $gated] $target]
