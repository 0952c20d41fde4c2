# Scan chain hops

set database $::env(CHAIN_DB)
puts "chain_hops: $database"
if {![file exists $database]} {
  puts "FAIL chain_hops: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a scan input back through buffers, delay cells and lockup latches
# Returns the driving scan flop, "port" for a scan input pad, or an error text.
proc scan_source {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return "error: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is unconnected"
    }
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return "error: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] != "NULL"} {
      return $inst
    }
    if {[string match sg13g2_IOPad* $master]} {
      return [list port [$inst getName]]
    }
    if {[string match sg13g2_dllrq* $master]} {
      set iterm [$inst findITerm D]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return "error: net [$net getName] is driven by $master [$inst getName]"
    }
  }
  return "error: no scan source within 40 cells"
}

# Link every scan flop to the one before it
set next [dict create]
set starts {}
set errors 0
set flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data == "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  incr flops
  set source [scan_source $scan_data]
  if {[lindex $source 0] == "port"} {
    lappend starts [list [lindex $source 1] $inst]
  } elseif {[string match error:* $source]} {
    if {$errors < 10} {
      puts "chain_hops: [$inst getName]: [string range $source 7 end]"
    }
    incr errors
  } elseif {[dict exists $next [$source getName]]} {
    puts "chain_hops: [$source getName] feeds two flops"
    incr errors
  } else {
    dict set next [$source getName] $inst
  }
}

# Walk each chain and measure its hops
set hops 0
set total 0.0
set longest 0.0
set longest_pair ""
set walked 0
set chain 0
foreach entry [lsort -dictionary -index 0 $starts] {
  lassign $entry pad start
  set inst $start
  set length 1
  set chain_total 0.0
  set chain_longest 0.0
  while {[dict exists $next [$inst getName]]} {
    set following [dict get $next [$inst getName]]
    lassign [centre $inst] x0 y0
    lassign [centre $following] x1 y1
    set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set total [expr {$total + $hop}]
    set chain_total [expr {$chain_total + $hop}]
    incr hops
    if {$hop > $chain_longest} {
      set chain_longest $hop
    }
    if {$hop > $longest} {
      set longest $hop
      set longest_pair "[$inst getName] to [$following getName]"
    }
    set inst $following
    incr length
  }
  incr walked $length
  puts [format "chain_hops: chain from %s, %d flops, %.0f um of hops, mean %.2f um, longest %.1f um" \
    $pad $length $chain_total [expr {$length > 1 ? $chain_total / ($length - 1) : 0.0}] $chain_longest]
  incr chain
}

# Judge the tracing
if {$flops == 0} {
  puts "FAIL chain_hops: no scan flops in $database"
  exit 1
}
if {$errors > 0 || $walked != $flops} {
  puts "FAIL chain_hops: $errors flops without a traced scan source, $walked of $flops flops on chains from a scan input"
  exit 1
}
puts [format "chain_hops: longest hop %s" $longest_pair]
puts [format "PASS chain_hops: %d chains of %d flops, %d hops, mean %.2f um, longest %.1f um, total %.0f um" \
  $chain $flops $hops [expr {$total / $hops}] $longest $total]
