# Veto insertion readings

set odb $::env(ODB)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
set clusters $::env(VETO_CLUSTERS)
file mkdir $out

source [file dirname [info script]]/load_corner.tcl
set block [ord::get_db_block]

proc sta_pin {inst pin} {
  return [sta::find_pin "[$inst getName]/$pin"]
}

proc slacks {pin} {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  return [format "setup %+.3f hold %+.3f" $setup $hold]
}

proc reading {kind name text} {
  puts [format "veto_readings: %s %s %-6s %-52s %s" $::mode $::corner $kind $name $text]
}

# Candidate registers and their winner registers
set cand_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_tower\.cand_tower\\\[(\d)\\\]} [$inst getName] -> bit]} {
    dict set cand_registers $bit $inst
  }
}
if {[dict size $cand_registers] != 8} {
  puts "FAIL veto_readings: [dict size $cand_registers] cand_tower registers found, 8 expected"
  exit 1
}
foreach bit [lsort -integer [dict keys $cand_registers]] {
  set inst [dict get $cand_registers $bit]
  reading input "cand_tower\[$bit\]/D" [slacks [sta_pin $inst D]]
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  reading source "[$driver getName]/Q" [slacks [sta_pin $driver Q]]
}

# Phase decode: every net within four cells of the phase register whose value is phase == 2
proc cell_value {master inputs} {
  set a [lindex $inputs 0]
  set b [lindex $inputs 1]
  switch -glob -- $master {
    sg13g2_inv_* { return [expr {!$a}] }
    sg13g2_buf_* - sg13g2_dlygate* { return $a }
    sg13g2_nor2_* { return [expr {!($a || $b)}] }
    sg13g2_nand2_* { return [expr {!($a && $b)}] }
    sg13g2_and2_* { return [expr {$a && $b}] }
    sg13g2_or2_* { return [expr {$a || $b}] }
    sg13g2_xor2_* { return [expr {$a != $b}] }
    sg13g2_xnor2_* { return [expr {$a == $b}] }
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
  # The phase registers hold the inverted count, which resets to 3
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
        set known 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            set input_net [$input getNet]
            if {$input_net == "NULL" || ![dict exists $values $input_net]} {
              set known 0
              break
            }
            lappend inputs [dict get $values $input_net]
          }
        }
        if {!$known} {
          continue
        }
        set result [cell_value [[$inst getMaster] getName] $inputs]
        if {$result == ""} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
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
set decode_nets {}
dict for {net results} $decodes {
  if {$results == {0 0 1 0}} {
    lappend decode_nets $net
  }
}
if {[llength $decode_nets] == 0} {
  puts "FAIL veto_readings: no phase == 2 decode found"
  exit 1
}
foreach net $decode_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set location [lmap coordinate [$inst getLocation] {expr {$coordinate / 1000.0}}]
      reading decode "[$net getName] ([$inst getName] at $location, [llength [$net getITerms]] pins)" \
        [slacks [sta_pin $inst [[$iterm getMTerm] getName]]]
    }
  }
}

# Phase error register
set flag [$block findInst {u_core.u_bc_phase.phase_error$_DFF_PN0_}]
if {$flag == "NULL"} {
  puts "FAIL veto_readings: no phase_error register"
  exit 1
}
reading flag "[$flag getName]/Q" [slacks [sta_pin $flag Q]]

# Hold beside each candidate cluster, registers within 60 um of its gate
set dbu [$block getDbUnitsPerMicron]
foreach cluster $clusters {
  set gate [$block findInst spare_${cluster}_gate]
  lassign [$gate getLocation] gx gy
  set worst {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {hypot($x - $gx, $y - $gy) > 60 * $dbu} {
      continue
    }
    if {[[$inst getMaster] findMTerm D] == "NULL"} {
      continue
    }
    set pin [sta_pin $inst D]
    if {$pin == ""} {
      puts "veto_readings: no timing pin [$inst getName]/D"
      continue
    }
    set hold [get_property $pin slack_min]
    if {$worst == {} || $hold < [lindex $worst 0]} {
      set worst [list $hold [$inst getName]]
    }
  }
  reading beside "cluster $cluster" [format "worst hold %+.3f at %s" {*}$worst]
}

# Clock arrival of the spare flops with their cluster gates opened
# The gate's enable moves from its tie-low net to the cluster's tie-high net, in memory only.
foreach cluster $clusters {
  set gate [$block findInst spare_${cluster}_gate]
  set enable [$gate findITerm GATE]
  $enable disconnect
  $enable connect [$block findNet spare_${cluster}_high]
}
foreach cluster $clusters {
  foreach flop {flop0 flop1} {
    set inst [$block findInst spare_${cluster}_$flop]
    lassign [$inst getLocation] x y
    reading clock "$flop of cluster $cluster at [expr {$x / 1000.0}] [expr {$y / 1000.0}]" \
      [format "arrival %.3f" [get_property [sta_pin $inst CLK] arrival_max_rise]]
  }
}
foreach bit [lsort -integer [dict keys $cand_registers]] {
  set inst [dict get $cand_registers $bit]
  reading clock "cand_tower\[$bit\]" [format "arrival %.3f" [get_property [sta_pin $inst CLK] arrival_max_rise]]
}
puts "veto_readings: done"
