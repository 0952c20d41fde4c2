# Read-back of the die abstract

set views $::env(VIEWS_DIR)
set pinout $::env(PINOUT)
set lef $views/ptt_chip.lef
puts "check_lef: $lef"
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $lef
set master [[ord::get_db] findMaster ptt_chip]
if {$master == "NULL"} {
  error "$lef has no macro ptt_chip"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Report the macro size and its pins
set shapes [dict create]
set supplies {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend shapes [$mterm getName] [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / (2 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $dbu)}] \
        [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    set openings [llength [lsearch -all -index 0 [dict get $shapes [$mterm getName]] TopMetal2]]
    lappend supplies "[$mterm getName] [$mterm getSigType] $openings"
  }
}
set pin_count [llength [$master getMTerms]]
set shape_count [llength [concat {*}[dict values $shapes]]]
puts [format "check_lef: macro ptt_chip %.3f x %.3f um, class %s, %d pins, %d supply pins, %d pin shapes" \
  [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] [$master getType] \
  $pin_count [llength $supplies] $shape_count]
foreach supply $supplies {
  puts "check_lef: supply $supply shapes"
}

# Find each bond pad of the pinout under a pin shape of its signal
set file [open $pinout]
gets $file
gets $file
set pads 0
set matched 0
set missing {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] signal pad cell edge position x y
  incr pads
  set found 0
  if {[dict exists $shapes $signal]} {
    foreach shape [dict get $shapes $signal] {
      lassign $shape layer centre_x centre_y width height
      if {$layer == "TopMetal2" && abs($centre_x - $x) < 0.001 && abs($centre_y - $y) < 0.001
          && $width == 70.0 && $height == 70.0} {
        set found 1
      }
    }
  }
  if {$found} {
    incr matched
  } else {
    lappend missing $pad
  }
}
close $file
puts "check_lef: $matched of $pads bond pads of the pinout carry a 70 x 70 um TopMetal2 pin of their signal at their centre"

# Count TopMetal2 obstructions over the openings
set covered 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] != "TopMetal2"} {
    continue
  }
  foreach {signal pins} $shapes {
    foreach shape $pins {
      lassign $shape layer centre_x centre_y width height
      if {$layer == "TopMetal2" && [$box xMin] < ($centre_x + $width / 2) * $dbu && [$box xMax] > ($centre_x - $width / 2) * $dbu
          && [$box yMin] < ($centre_y + $height / 2) * $dbu && [$box yMax] > ($centre_y - $height / 2) * $dbu} {
        incr covered
      }
    }
  }
}
puts "check_lef: $covered TopMetal2 obstructions over a bond pad opening"
if {[llength $missing] > 0} {
  puts "check_lef: no pin on [join $missing {, }]"
}
puts "check_lef: done"
