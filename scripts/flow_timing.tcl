# Flow timing of one mode and corner

set odb $::env(ODB)
set spef $::env(SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

source [file dirname [info script]]/load_corner.tcl

# Report with and without the asynchronous checks
report_checks -path_delay max -group_path_count 5 -format end -digits 4 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 4 > $out/${mode}_${corner}_hold.rpt
set async_setup [sta::worst_slack_cmd max]
set async_hold [sta::worst_slack_cmd min]
sta::set_recovery_removal_checks_enabled 0
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set line [format "flow_timing: %s %s setup %+.4f tns %.4f hold %+.4f with_asynchronous %+.4f %+.4f" \
  $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] \
  [sta::time_sta_ui $async_setup] [sta::time_sta_ui $async_hold]]
puts $line
set file [open $out/${mode}_${corner}.txt w]
puts $file $line
close $file
file delete $out/${mode}_$corner.spef
