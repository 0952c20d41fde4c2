# Sign-off's database at one corner

# Name the corner as the sign-off run and the pad library do
set corners {
  slow {slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C}
  typ  {typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C}
  fast {fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C}
}
foreach {short names} $corners {
  if {$corner eq [lindex $names 0]} {
    set corner $short
  }
}
if {![dict exists $corners $corner]} {
  fail "unknown corner $corner"
}
lassign [dict get $corners $corner] corner_name io_name

# Check the inputs
set database $signoff_out/layout/final.odb
set spef $signoff_out/parasitics/$corner_name.spef
set sta_script $signoff_out/timing/$mode/$corner_name/sta.tcl
set report $signoff_out/report.json
set sdc $project/constraints/ptt_chip_$mode.sdc
foreach file [list $database $spef $sta_script $report $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
file mkdir $out

# Take the SRAM views from the sign-off session of this mode and corner
# The sign-off run reads a corrected copy of one SRAM view from its own folder, so the list is
# read from its session script; the cell and pad views must be the flow's.
set flow_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set libraries [list $flow_lib/sg13g2_stdcell_$corner_name.lib $flow_lib/$io_name.lib]
set channel [open $sta_script]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> signoff_libraries]} {
  fail "$sta_script names no Liberty files"
}
foreach library $libraries {
  if {$library ni $signoff_libraries} {
    fail "the sign-off session did not read $library"
  }
}
foreach library $signoff_libraries {
  if {[string match *RM_IHPSG13_* [file tail $library]]} {
    lappend libraries $library
  }
}
if {[llength $libraries] != [llength $signoff_libraries]} {
  fail "the sign-off session read [llength $signoff_libraries] Liberty files, this one [llength $libraries]"
}

# Load the database, parasitics and constraints
set started [clock seconds]
foreach library $libraries {
  read_liberty $library
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set block [ord::get_db_block]
puts "$tool: loaded in [expr {[clock seconds] - $started}] s"

# Compare the worst slack with the sign-off figures
set channel [open $report]
set text [read $channel]
close $channel
foreach {check which} {setup max hold min} {
  set figure ${check}_slack_${mode}_${corner_name}_ns
  if {![regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $text -> expected]} {
    fail "$report has no figure $figure"
  }
  set worst [expr {[sta::worst_slack_cmd $which] * 1e9}]
  set difference [expr {abs($worst - $expected)}]
  puts [format "$tool: worst %s slack %.6f ns, sign-off %.6f ns" $check $worst $expected]
  if {$difference >= 0.0005} {
    fail [format "worst %s slack %.4f ns differs from the sign-off figure %.4f ns by %.1f ps" \
      $check $worst $expected [expr {$difference * 1000}]]
  }
}
