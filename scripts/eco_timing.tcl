# Endpoint slack of a signed-off chip

set signoff_out [file normalize $::env(SIGNOFF_OUT)]
set mode $::env(MODE)
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
set project [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL eco_timing: $message"
  exit 1
}

set tool eco_timing
source $project/scripts/load_signoff.tcl

# Write the worst path's slack at every endpoint, setup then hold
foreach {check side} {setup max hold min} {
  set path $out/${mode}_${corner}_$check.txt
  report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 > $path
  set count 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\S+\s+(\(\S+\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\((MET|VIOLATED)\)} $line]} {
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    fail "no endpoints in $path"
  }
  puts "eco_timing: $mode $corner $check $count endpoints"
}
puts "eco_timing: done in [expr {[clock seconds] - $started}] s"
