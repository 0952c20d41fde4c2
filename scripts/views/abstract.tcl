# Die abstract

set database $::env(VIEWS_DB)
set lef $::env(VIEWS_DIR)/ptt_chip.lef
puts "abstract: reading $database"
read_db $database
set block [ord::get_db_block]

# Check that every port has a pin on its bond pad
set supplies {}
foreach bterm [$block getBTerms] {
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] == 0} {
    error "port [$bterm getName] has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies "[$bterm getName] ([llength $boxes])"
  }
}
puts "abstract: [llength [$block getBTerms]] ports, supply pins [join $supplies {, }]"

# Write the abstract with the ports open on the bond pads
write_abstract_lef $lef.raw
puts [exec python3 [file dirname [info script]]/abstract_pins.py $lef.raw $lef]
file delete $lef.raw
puts "abstract: wrote $lef, [file size $lef] bytes"
