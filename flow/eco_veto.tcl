# Candidate veto from spare cells

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(VETO_BASE_DB)
set block [ord::get_db_block]
set out $::env(RESULTS_DIR)

# Clusters, chosen by the readings of release 2.1's database (runs/release_2_2.rst)
# The counter's flops sit in clusters whose gates open on the phase == 2 decode, and the eight
# candidate gates in the clusters beside the cand_tower registers.
set count_clusters $::env(VETO_COUNT_CLUSTERS)
set tower_clusters $::env(VETO_TOWER_CLUSTERS)

proc spare {cluster role} {
  set inst [[ord::get_db_block] findInst spare_${cluster}_$role]
  if {$inst == "NULL"} {
    error "eco_veto: no spare cell spare_${cluster}_$role"
  }
  $inst setDoNotTouch 0
  return $inst
}

# Nets of the existing logic
proc driver_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    error "eco_veto: no instance $inst_name"
  }
  return [[$inst findITerm $pin] getNet]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc distance {inst net} {
  lassign [$inst getLocation] x y
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] nx ny
    set best [expr {min($best, hypot($x - $nx, $y - $ny))}]
  }
  return $best
}

set cand_registers {}
set winner_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_tower\.cand_tower\\\[(\d)\\\]} [$inst getName] -> bit]} {
    dict set cand_registers $bit $inst
    dict set winner_nets $bit [[$inst findITerm D] getNet]
  }
}
if {[dict size $cand_registers] != 8} {
  error "eco_veto: [dict size $cand_registers] cand_tower registers, 8 expected"
}
set flag_net [driver_net {u_core.u_bc_phase.phase_error$_DFF_PN0_} Q]

# Phase == 2 decode: the inverted phase registers' values, traced through four cells
proc cell_value {master inputs} {
  lassign $inputs a b
  switch -glob -- $master {
    sg13g2_inv_* { return [expr {!$a}] }
    sg13g2_buf_* { return $a }
    sg13g2_nor2_* { return [expr {!($a || $b)}] }
    sg13g2_nand2_* { return [expr {!($a && $b)}] }
    sg13g2_and2_* { return [expr {$a && $b}] }
    sg13g2_or2_* { return [expr {$a || $b}] }
    default { return "" }
  }
}
set phase_q {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_bc_phase\.phase\\\[(\d)\\\]} [$inst getName] -> bit]} {
    dict set phase_q [[$inst findITerm Q] getNet] $bit
  }
}
set decodes {}
foreach value {0 1 2 3} {
  set values [dict create]
  dict for {net bit} $phase_q {
    dict set values $net [expr {!(($value >> $bit) & 1)}]
  }
  set frontier [dict keys $phase_q]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set inputs {}
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set input_net [$input getNet]
            if {$input_net == "NULL" || ![dict exists $values $input_net]} {
              set inputs ""
              break
            }
            lappend inputs [dict get $values $input_net]
          }
        }
        if {$inputs == ""} {
          continue
        }
        set result [cell_value [[$inst getMaster] getName] $inputs]
        foreach output [$inst getITerms] {
          if {$result != "" && [$output isOutputSignal] && [$output getNet] != "NULL"} {
            dict set values [$output getNet] $result
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier [lsort -unique $next]
  }
  dict for {net result} $values {
    dict lappend decodes $net $result
  }
}
set anchor [spare [lindex $count_clusters 0] gate]
# The decode nearest the counter's first cluster, with room for one more load. The nets
# nearer the phase registers feed the whole decode tree, with 1.1 ns of setup slack at the slow
# corner against 2.5 ns at this leaf (runs/release_2_2.rst).
set decode_net NULL
dict for {net results} $decodes {
  if {$results == {0 0 1 0} && [net_loads $net] < 8} {
    if {$decode_net == "NULL" || [distance $anchor $net] < [distance $anchor $decode_net]} {
      set decode_net $net
    }
  }
}
if {$decode_net == "NULL"} {
  error "eco_veto: no phase == 2 decode with a free load"
}

# Nets of a buffer tree, from its root net down through buffers only
proc buffer_tree {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output != "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}

proc tree_root {net} {
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Nearest net of a tree with room for more loads
# A load counts as 50 um of distance, for the same reason as at the decode
proc nearest_leaf {inst nets extra} {
  set best NULL
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $nets {
    if {[net_loads $net] + $extra > 8} {
      continue
    }
    set score [expr {[distance $inst $net] + 50 * $dbu * [net_loads $net]}]
    if {$best == "NULL" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  if {$best == "NULL"} {
    error "eco_veto: no net with room near [$inst getName]"
  }
  return $best
}

# The core reset of the cand_tower registers, and the test_mode input from its pad
set reset_nets [buffer_tree [tree_root [[[dict get $cand_registers 0] findITerm RESET_B] getNet]]]
set test_mode_nets [buffer_tree [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]]
puts "eco_veto: phase == 2 decode [$decode_net getName], [llength $reset_nets] reset nets, [llength $test_mode_nets] test_mode nets"

# Connections
set touched [dict create]
set new_nets [dict create]
proc touch {net} {
  if {$net != "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc net {name} {
  if {[dict exists $::new_nets $name]} {
    return [dict get $::new_nets $name]
  }
  set net [odb::dbNet_create $::block $name]
  dict set ::new_nets $name $net
  touch $net
  return $net
}
proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "eco_veto: [$inst getName] has no pin $pin"
  }
  if {$net == "low"} {
    if {[$iterm getNet] != "NULL" && [string match spare_*_low* [[$iterm getNet] getName]]} {
      return
    }
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    set net [[[spare $cluster tielo0] findITerm L_LO] getNet]
  }
  if {[$iterm getNet] == $net} {
    return
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  foreach changed [list [$iterm getNet] $net] {
    if {$changed != "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc high {cluster} {
  return [[ord::get_db_block] findNet spare_${cluster}_high]
}

# Spare outputs that a new wire can reach
# The outputs were never routed, and other nets' Metal2 passes over many of them
# (scripts/spare_access.py); a cell is used only where its output has enough free landing points.
set access [dict create]
set file [open $::env(VETO_ACCESS)]
foreach line [split [string trim [read $file]] \n] {
  lassign $line name pin free points
  dict set access $name/$pin $free
}
close $file
set minimum_access 8
set used [dict create]

proc reachable {inst pin} {
  set key [$inst getName]/$pin
  return [expr {[dict exists $::access $key] && [dict get $::access $key] >= $::minimum_access}]
}

proc free_cell {cluster role pin} {
  set inst [[ord::get_db_block] findInst spare_${cluster}_$role]
  if {$inst == "NULL" || [dict exists $::used [$inst getName]] || ![reachable $inst $pin]} {
    return NULL
  }
  return $inst
}

# Implementations of each function, in order of preference: role, output pin, inputs, and an
# inverter behind the cell where the cell gives the complement. The counter's multiplexer
# x ? z : y is also step & decrement | flag, since step is low whenever flag is high.
set forms [dict create \
  nor {{nor2 Y {A x B y}} {a21oi Y {A1 x A2 high B1 y}} {o21ai Y {A1 x A2 y B1 high}}} \
  nand {{nand2 Y {A x B y}} {o21ai Y {A1 low A2 x B1 y}} {a21oi Y {A1 x A2 y B1 low}}} \
  and {{and2 X {A x B y}} {nand2 Y {A x B y} inv} {a21oi Y {A1 x A2 y B1 low} inv} {o21ai Y {A1 low A2 x B1 y} inv} {mux2 X {S x A0 low A1 y}}} \
  or {{or2 X {A x B y}} {mux2 X {S x A0 y A1 high}} {nor2 Y {A x B y} inv}} \
  xor {{xor2 X {A x B y}} {mux2 X {S y A0 x A1 z}}} \
  mux {{mux2 X {S x A0 y A1 z}} {a21oi Y {A1 x A2 z B1 y} inv}}]

# Place one function in the nearest cluster that has a reachable cell for it
proc implement {function output clusters inputs} {
  foreach cluster $clusters {
    foreach form [dict get $::forms $function] {
      lassign $form role pin map inverter
      set cell [free_cell $cluster $role $pin]
      if {$cell == "NULL"} {
        continue
      }
      if {$inverter != ""} {
        set inverter_cell NULL
        foreach role {inv8 inv0 inv1} {
          if {$inverter_cell == "NULL"} {
            set inverter_cell [free_cell $cluster $role Y]
          }
        }
        if {$inverter_cell == "NULL"} {
          continue
        }
      }
      dict set ::used [$cell getName] $output
      foreach {cell_pin source} $map {
        switch $source {
          x { wire $cell $cell_pin [lindex $inputs 0] }
          y { wire $cell $cell_pin [lindex $inputs 1] }
          z { wire $cell $cell_pin [lindex $inputs 2] }
          low { wire $cell $cell_pin low }
          high { wire $cell $cell_pin [high $cluster] }
        }
      }
      if {$inverter == ""} {
        wire $cell $pin [net $output]
      } else {
        dict set ::used [$inverter_cell getName] $output
        wire $cell $pin [net ${output}_n]
        wire $inverter_cell A [net ${output}_n]
        wire $inverter_cell Y [net $output]
      }
      puts "eco_veto: $output = $function of [lmap input $inputs {$input getName}] in [$cell getName][expr {$inverter == "" ? "" : " and [$inverter_cell getName]"}]"
      return [net $output]
    }
  }
  error "eco_veto: no reachable spare cell for $output in clusters $clusters"
}

# Drive a spread net from a spare buffer, in the nearest cluster to its source that has one
proc buffer {source output clusters} {
  foreach cluster $clusters {
    set cell [free_cell $cluster buf8 X]
    if {$cell == "NULL"} {
      continue
    }
    dict set ::used [$cell getName] $output
    wire $cell A [net $source]
    wire $cell X [net $output]
    puts "eco_veto: $output = buffer of $source in [$cell getName]"
    return [net $output]
  }
  error "eco_veto: no reachable spare buffer for $output in clusters $clusters"
}

# The cell that drives a new net
proc source_cell {name} {
  foreach iterm [[net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco_veto: $name has no driver"
}

# Clusters by distance from a cell
proc by_distance {inst clusters} {
  lassign [$inst getLocation] x y
  set order {}
  foreach cluster $clusters {
    lassign [[spare $cluster gate] getLocation] gx gy
    lappend order [list [expr {hypot($x - $gx, $y - $gy)}] $cluster]
  }
  return [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]
}

# Counter registers, count[0] to count[4], on flops with both outputs reachable
set flops {}
foreach cluster $count_clusters {
  foreach role {flop0 flop1} {
    set inst [free_cell $cluster $role Q]
    if {$inst != "NULL" && [reachable $inst Q_N] && [llength $flops] < 5} {
      lappend flops $inst
    }
  }
}
if {[llength $flops] < 5} {
  error "eco_veto: only [llength $flops] reachable spare flops in clusters $count_clusters"
}
set count {}
set count_n {}
set gate_clusters {}
for {set bit 0} {$bit < 5} {incr bit} {
  set flop [lindex $flops $bit]
  dict set used [$flop getName] veto_count\[$bit\]
  lappend count [net veto_count\[$bit\]]
  lappend count_n [net veto_count_n\[$bit\]]
  wire $flop Q [lindex $count end]
  wire $flop Q_N [lindex $count_n end]
  wire $flop D [net veto_next\[$bit\]]
  wire $flop RESET_B [nearest_leaf $flop $reset_nets 1]
  regexp {^spare_(\d+)_} [$flop getName] -> cluster
  if {$cluster ni $gate_clusters} {
    lappend gate_clusters $cluster
  }
  puts "eco_veto: veto_count\[$bit\] in [$flop getName]"
}

# Phase == 2 decode, buffered once for the counter's gates
set decode_buffer [free_cell [lindex $gate_clusters 0] buf8 X]
if {$decode_buffer == "NULL"} {
  error "eco_veto: no reachable buffer for the decode"
}
dict set used [$decode_buffer getName] veto_enable
wire $decode_buffer A $decode_net
set enable [net veto_enable]
wire $decode_buffer X $enable
foreach cluster $gate_clusters {
  set gate [spare $cluster gate]
  dict set used [$gate getName] veto_enable
  wire $gate GATE $enable
}

# Count logic: with step = ~flag & (count != 0), bit k of the next count is
# step ? (count - 1)[k] : flag & VETO_BC[k], and (count - 1)[k] = c[k] xnor (any lower bit set)
set near [by_distance [lindex $flops 0] $count_clusters]
lassign $count c0 c1 c2 c3 c4
lassign $count_n n0 n1 n2 n3 n4
# The functions with the fewest forms first
implement xor veto_decrement1 $near [list $c1 $n0 $n1]
implement xor veto_decrement2 $near [list $c2 [net veto_zero01] $n2]
implement xor veto_decrement3 $near [list $c3 [net veto_zero012] $n3]
implement xor veto_decrement4 $near [list $n4 [net veto_any0123] $c4]
# VETO_BC = 18 sets bits 1 and 4
implement mux veto_next\[1\] $near [list [net veto_step] $flag_net [net veto_decrement1]]
implement mux veto_next\[4\] $near [list [net veto_step] $flag_net [net veto_decrement4]]

# Candidate registers, which hold the inverted tower: D = winner_q & pass
foreach bit {0 1 2 3 4 5 6 7} {
  set register [dict get $cand_registers $bit]
  set winner [dict get $winner_nets $bit]
  touch $winner
  [$register findITerm D] disconnect
  implement and veto_tower_d\[$bit\] [by_distance $register $tower_clusters] [list $winner [net veto_pass]]
  wire $register D [net veto_tower_d\[$bit\]]
}

# Remaining count logic
implement nor veto_zero01 $near [list $c0 $c1]
implement and veto_zero012 $near [list [net veto_zero01] $n2]
implement nand veto_any0123 $near [list [net veto_zero012] $n3]
implement nor veto_zero $near [list [net veto_any0123] $c4]
# The step and the veto reach loads in up to six clusters, over the slew limit from a small gate
implement nor veto_step_source $near [list $flag_net [net veto_zero]]
buffer veto_step_source veto_step [by_distance [source_cell veto_step_source] $count_clusters]
implement and veto_next\[0\] $near [list [net veto_step] $n0]
implement and veto_next\[2\] $near [list [net veto_step] [net veto_decrement2]]
implement and veto_next\[3\] $near [list [net veto_step] [net veto_decrement3]]

# Veto, held off in test mode: pass = zero | test_mode
set test_mode_net [nearest_leaf [lindex $flops 0] $test_mode_nets 1]
implement or veto_pass_source $near [list [net veto_zero] $test_mode_net]
buffer veto_pass_source veto_pass [by_distance [source_cell veto_pass_source] [concat $count_clusters $tower_clusters]]

# Check fanout and drivers of every touched net
set status 0
dict for {name net} $touched {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  set loads [net_loads $net]
  if {$drivers != 1 || $loads > 8} {
    puts "eco_veto: net $name has $drivers drivers and $loads loads"
    set status 1
  }
}
if {$status} {
  error "eco_veto: the connections break a net"
}

# Remove the wires of every touched net
set rerouted {}
dict for {name net} $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set file [open $out/veto_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
# The spare cells in use, with the flops that an opened gate clocks
foreach cluster $gate_clusters {
  foreach role {flop0 flop1} {
    set flop [spare $cluster $role]
    if {![dict exists $used [$flop getName]]} {
      dict set used [$flop getName] clocked
    }
  }
}
set file [open $out/veto_used.txt w]
dict for {name role} $used {
  puts $file "$name $role"
}
close $file
puts "eco_veto: [dict size $used] spare cells used in clusters [lsort -unique -integer [lmap name [dict keys $used] {lindex [split $name _] 1}]]"
puts "eco_veto: [dict size $touched] nets touched, [dict size $new_nets] of them new"
write_db $out/veto_patched.odb
write_def $out/veto_patched.def
puts "eco_veto: connected"
