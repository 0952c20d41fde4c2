# Pad ring

source $::env(FLOW_SCRIPTS)/pad_order.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Connect the pads' supply pins
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Place a run of pads from a start offset along a row
proc place_pad_run {row start pads gap patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set location $start
  set previous ""
  foreach name $pads {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      utl::error FLW 911 "Pad $name is missing from the netlist."
    }
    if {$previous != ""} {
      foreach pattern $patterns {
        if {[string match $pattern $name] || [string match $pattern $previous]} {
          set location [expr {$location + $gap}]
          break
        }
      }
    }
    place_pad -row $row -location $location $name
    set location [expr {$location + [[$inst getMaster] getWidth] / double($dbu)}]
    set previous $name
  }
  return $location
}

# Place the south edge from the west corner, abutted in the board's order
set corner_end [expr {$io_offset + $::env(IO_LENGTH)}]
puts "Pad ring: south edge, [llength $south_pads] pads"
set south_end [place_pad_run IO_SOUTH $corner_end $south_pads $supply_gap $supply_pattern]
if {$south_end > $die_width - $corner_end + 0.001} {
  utl::error FLW 912 "The south pads end at $south_end um, past the east corner."
}

# Place the north clusters about the die centre
foreach {offset pads} $north_clusters {
  puts "Pad ring: north cluster at [expr {$die_width / 2 + $offset}] um, [llength $pads] pads"
  place_pad_run IO_NORTH [expr {$die_width / 2 + $offset}] $pads $supply_gap $supply_pattern
}

# Spread the side pads over their edges
foreach {row pads} [list IO_WEST $west_pads IO_EAST $east_pads] {
  set span [expr {$die_height - 2 * $corner_end}]
  set width 0.0
  foreach name $pads {
    set width [expr {$width + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  }
  set step [expr {($span - $width) / ([llength $pads] + 1)}]
  set location [expr {$corner_end + $step}]
  puts "Pad ring: $row, [llength $pads] pads, [format %.1f $step] um apart"
  foreach name $pads {
    place_pad -row $row -location $location $name
    set location [expr {$location + $step + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  }
}

# Check that every pad of the netlist is placed
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] && ![$inst isPlaced]} {
    utl::error FLW 913 "Pad [$inst getName] has no place in the ring."
  }
}

# Fill the ring and join its supply rails
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Add the bond pads
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-double($::env(IO_BONDPAD_SIZE))}]]
remove_io_rows

# Put each port pin on Metal5 under its bond pad
# place_bondpad leaves the pins on the bond pads' TopMetal2, above the signal layers. The bond
# pad has Metal2 to Metal5 under its opening, joined to TopMetal2, so a pin on Metal5 in the
# same place is on the same net and keeps every signal net at or below Metal5.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] == "TopMetal2"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBox_destroy $box
      }
    }
    foreach box $boxes {
      odb::dbBox_create $bpin $metal5 {*}$box
      incr moved
    }
  }
}
puts "pad_ring: $moved port pins moved from TopMetal2 to Metal5"
