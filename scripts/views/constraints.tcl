# Constraints as the timer holds them

source [file join [file dirname [info script]] corner.tcl]
set project [file normalize [file join [file dirname [info script]] ../..]]
set database $::env(VIEWS_DB)
set mode $::env(MODE)
set sdc $::env(VIEWS_DIR)/ptt_chip_$mode.sdc
puts "constraints: reading $database"
read_db $database
read_corner_liberty typ

# Read the mode's constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $project/constraints/ptt_chip_$mode.sdc
write_sdc -no_timestamp -digits 6 $sdc

# Check the board drive on the clock ports
# A driving cell on a clock port would go into every arc of the timing models.
set clock_ports [lsort -unique [lmap clock [all_clocks] {
  expr {[get_property $clock is_generated] ? [continue] : [get_full_name [get_property $clock sources]]}
}]]
set file [open $sdc]
set text [read $file]
close $file
foreach line [split $text \n] {
  if {[string match set_driving_cell* $line]} {
    foreach port $clock_ports {
      if {[string first "\{$port\}" $line] >= 0} {
        error "clock port $port has a driving cell: $line"
      }
    }
  }
}
set transitions [regexp -all -line {^set_input_transition} $text]
if {$transitions == 0} {
  error "$sdc has no set_input_transition"
}
puts "constraints: clocks on [join $clock_ports {, }], no driving cell on them, $transitions set_input_transition lines"
puts "constraints: wrote $sdc, [file size $sdc] bytes"
