# Read-back of a timing model

set views $::env(VIEWS_DIR)
set work $::env(CHECK_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set model $views/ptt_chip_${mode}_$corner.lib
proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}
puts "check_model: $model"
read_liberty $model
set cell [get_lib_cells ptt_chip_${mode}_$corner/ptt_chip]
if {[llength $cell] != 1} {
  error "$model has no cell ptt_chip in library ptt_chip_${mode}_$corner"
}

# Write a wrapper that instantiates the model with every port
set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    regexp {\[(\d+):(\d+)\]} [$port bus_name] -> from to
    lappend ports [list [$port name] $direction "\[$from:$to\] "]
  } elseif {![$port is_bus_bit]} {
    lappend ports [list [$port name] $direction ""]
  }
}
$iterator finish
set wrapper $work/model_${mode}_$corner.v
set output [open $wrapper w]
puts $output "module ptt_chip_model ([join [lmap port $ports {lindex $port 0}] {, }]);"
foreach port $ports {
  lassign $port name direction range
  puts $output "  $direction $range$name;"
}
puts $output "  ptt_chip u_chip ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design ptt_chip_model
puts "check_model: [llength $ports] ports in $wrapper"

# Take the clocks from the mode's constraints, propagated, with the board conditions
# The model carries each clock's insertion as its clock-tree arcs; an ideal clock would take it
# off again and put the port setup and hold out by the insertion delay.
set file [open $views/ptt_chip_$mode.sdc]
foreach line [split [read $file] \n] {
  if {[string match "create_clock *" $line]} {
    eval $line
  }
}
close $file
set_propagated_clock [all_clocks]
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]

# Name the ports and clocks to report in each mode
set figures {
  func {outputs {trg_d core_clk rdo_d core_clk}
        inputs {lnk_d0 lnk_clk0 lnk_d1 lnk_clk1 lnk_d2 lnk_clk2 lnk_d3 lnk_clk3 ctl_d bc_clk}}
  shift {outputs {trg_d scan_clk rdo_d scan_clk scan_out scan_clk}
         inputs {scan_in scan_clk lnk_d0 scan_clk ctl_d scan_clk}}
}
set outputs [dict get $figures $mode outputs]
set inputs [dict get $figures $mode inputs]
foreach {bus clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $bus*]
}
foreach {bus clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $bus*]
}

# Report the clock-to-output range of each output bus per launching clock edge
# A scan output launches at the rising edge only, so an edge without paths is reported and passed over.
foreach {bus clock} $outputs {
  set edge_times [[get_clocks $clock] waveform]
  set launching 0
  foreach edge {rise fall} edge_time $edge_times {
    set delays {}
    foreach side {max min} {
      set ends [sta::find_timing_paths -${edge}_from [get_clocks $clock] -to [get_ports $bus*] \
        -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
      set arrivals [lmap end $ends {expr {[$end data_arrival_time] - $edge_time}}]
      if {[llength $arrivals] > 0} {
        lappend delays [expr {$side == "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
      }
    }
    if {[llength $delays] < 2} {
      puts "check_model: $mode $corner output $bus $clock $edge no path"
      continue
    }
    incr launching
    puts "check_model: $mode $corner output $bus $clock $edge clock_to_output max [ns [lindex $delays 0]] min [ns [lindex $delays 1]] ns"
  }
  if {$launching == 0} {
    error "no path from $clock to $bus"
  }
}

# Report the worst setup and hold of each input bus at its clock
foreach {bus clock} $inputs {
  set margins {}
  foreach side {max min} {
    set ends [sta::find_timing_paths -from [get_ports $bus*] -to [get_clocks $clock] \
      -path_delay $side -group_path_count 1000 -endpoint_path_count 2]
    set values [lmap end $ends {expr {[$end is_check] ? [$end margin] : [continue]}}]
    if {[llength $values] == 0} {
      error "no [expr {$side == "max" ? "setup" : "hold"}] check from $bus at $clock"
    }
    lappend margins [tcl::mathfunc::max {*}$values]
  }
  puts "check_model: $mode $corner input $bus $clock setup [ns [lindex $margins 0]] hold [ns [lindex $margins 1]] ns"
}
puts "check_model: done"
