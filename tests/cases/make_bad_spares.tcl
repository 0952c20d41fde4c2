# Database with one spare cluster missing

if {![file exists $::env(GOOD_DB)]} {
  puts "FAIL make_bad_spares: $::env(GOOD_DB) is missing"
  exit 1
}
read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# Find the middle of the rows
set rows [$block getRows]
set middle_x [expr {([tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
  + [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]) / 2.0}]
set middle_y [expr {([tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  + [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]) / 2.0}]

# Choose the cluster nearest it, whose neighbours are a whole pitch away
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend clusters $index $inst
  }
}
if {[dict size $clusters] == 0} {
  puts "FAIL make_bad_spares: $::env(GOOD_DB) has no spare cells"
  exit 1
}
set nearest ""
dict for {index cells} $clusters {
  set box [[lindex $cells 0] getBBox]
  set distance [expr {hypot([$box xMin] - $middle_x, [$box yMin] - $middle_y)}]
  if {$nearest == "" || $distance < [lindex $nearest 1]} {
    set nearest [list $index $distance]
  }
}

# Delete its cells and nets
# The database refuses to destroy a dont_touch cell, so the mark comes off first.
set index [lindex $nearest 0]
set cells [dict get $clusters $index]
set nets {}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [string match spare_${index}_* [[$iterm getNet] getName]]} {
      lappend nets [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $nets] {
  odb::dbNet_destroy $net
}
puts "make_bad_spares: cluster $index removed, [llength $cells] cells"
write_db $::env(BAD_DB)
