# Power units: groups, clocks and connectivity

set database $::env(POWER_DB)
set sdc $::env(POWER_SDC)
set dump $::env(POWER_DUMP)
puts "power_units: $database with $sdc"
foreach path [list $database $sdc {*}$::env(POWER_LIBS)] {
  if {![file exists $path]} {
    puts "FAIL power_units: $path is missing"
    exit 1
  }
}

proc plain {name} { string map {\\ {}} $name }

# Load the cells and the mode
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $database
read_sdc $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set out [open $dump w]

# Group the instances as sign-off does
puts "power_units: groups"
foreach inst [all_registers -cells] { puts $out "GROUP sequential [plain [get_full_name $inst]]" }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { puts $out "GROUP clock [plain [get_full_name [$pin instance]]]" }
}

# List each register's clock and edge
# Take the clock from the clock pin, since all_registers -clock ignores the case analysis on test_mode and gives bc_clk to every register.
puts "power_units: register clocks"
foreach clock [all_clocks] {
  foreach inst [all_registers -cells -fall_clock $clock] { dict set falling [get_full_name $inst] [get_name $clock] 1 }
}
foreach pin [all_registers -clock_pins] {
  set inst [get_full_name [$pin instance]]
  foreach clock [get_property $pin clocks] {
    set edge [expr {[dict exists $falling $inst [get_name $clock]] ? "fall" : "rise"}]
    puts $out "CLOCK [plain $inst] [get_name $clock] $edge"
  }
}

# Write the masters and the signal pins
puts "power_units: connectivity"
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "CELL [plain [$inst getName]] [$master getName] [$master getType]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "PIN [plain [$inst getName]] [[$iterm getMTerm] getName] [$iterm getIoType] [plain [$net getName]]"
  }
}
close $out
puts "power_units: done"
