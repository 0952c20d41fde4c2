# Worst paths through the veto logic

set signoff_out [file normalize $::env(SIGNOFF_OUT)]
set mode $::env(MODE)
set corner $::env(CORNER)
set out [file normalize $::env(OUT)]
set project [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
  puts "FAIL veto_paths: $message"
  exit 1
}

set tool veto_paths
source $project/scripts/load_signoff.tcl
set block [ord::get_db_block]

# Groups of the new nets
set groups [dict create \
  enable {veto_enable} \
  count {veto_count* veto_next* veto_zero* veto_any* veto_step veto_decrement*} \
  pass {veto_pass*} \
  tower {veto_tower_d*}]

# Worst setup and hold through each group, with the path written out
set report $out/${mode}_${corner}.rpt
file delete $report
dict for {group patterns} $groups {
  set pins {}
  foreach pattern $patterns {
    foreach net [$block getNets] {
      if {[string match $pattern [$net getName]]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    fail "no pins on the $group nets"
  }
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "veto_paths: $mode $corner $group $check no constrained path"
      continue
    }
    set path [lindex $paths 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    puts [format "veto_paths: %s %s %-6s %-5s slack %+.3f ns at %s" $mode $corner $group $check $slack $endpoint]
    report_checks -through $pins -path_delay $side -digits 3 -fields {slew cap} -format full_clock_expanded >> $report
  }
}
puts "veto_paths: done"
