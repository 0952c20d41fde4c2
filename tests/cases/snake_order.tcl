# Scan chain snake order
#
# Usage: tclsh tests/cases/snake_order.tcl STITCH_SCRIPT
# Takes proc snake from the stitch script and runs it on the eight flops of the
# column example and on random sets, with a stub for the flop centres.

set script [lindex $argv 0]
if {$script eq "" || ![file readable $script]} {
  puts "snake-order: FAIL, no readable stitch script '$script'"
  exit 1
}

# Take the proc out of the script
set text [read [open $script]]
set start [string first "proc snake " $text]
if {$start < 0} {
  puts "snake-order: FAIL, $script has no proc snake"
  exit 1
}
set command ""
foreach line [split [string range $text $start end] "\n"] {
  append command $line "\n"
  if {[info complete $command] && [llength $command] == 4} break
}
if {![info complete $command] || [llength $command] != 4} {
  puts "snake-order: FAIL, proc snake in $script does not end"
  exit 1
}
eval $command

# Stub the flop centres by name
proc centre {inst} {
  return $::places($inst)
}

# Check the column example
array set places {a {10 5} b {10 40} c {60 7} d {60 30} e {110 2} f {110 45} g {160 20} h {160 10}}
set expected {a b d c e f g h}
set order [snake [array names places]]
set failures 0
if {$order ne $expected} {
  puts "snake-order: column example gives [join [lmap n $order {format (%s,%s) {*}$places($n)}]]"
  incr failures
} else {
  puts "snake-order: column example in snake order"
}

# Check random sets: columns west to east, north in even columns and south in odd ones
expr {srand(17)}
for {set trial 0} {$trial < 200} {incr trial} {
  array unset places
  set count [expr {2 + int(rand() * 60)}]
  for {set n 0} {$n < $count} {incr n} {
    set places(f$n) [list [expr {rand() * 1000.0}] [expr {rand() * 120.0}]]
  }
  set order [snake [array names places]]
  if {[llength $order] != $count} {
    puts "snake-order: trial $trial returned [llength $order] of $count flops"
    incr failures
    continue
  }
  set previous {}
  foreach name $order {
    lassign $places($name) x y
    set column [expr {int($x / 50.0)}]
    if {$previous ne ""} {
      lassign $previous last_column last_y
      set backwards [expr {$column % 2 ? $y > $last_y : $y < $last_y}]
      if {$column < $last_column || ($column == $last_column && $backwards)} {
        puts "snake-order: trial $trial steps from column $last_column at $last_y um to column $column at $y um"
        incr failures
        break
      }
    }
    set previous [list $column $y]
  }
}

if {$failures} {
  puts "snake-order: FAIL, $failures cases out of order"
  exit 1
}
puts "snake-order: PASS, the example and 200 random sets in snake order"
