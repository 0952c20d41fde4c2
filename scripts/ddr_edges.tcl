# DDR outputs at both forwarded edges

# Judge each output at both forwarded edges
# A rising core_clk launch meets the rising forwarded edge for setup and the falling one for
# hold, and a falling launch the other way round (see the constraints).
foreach group {trg_d rdo_d} {
  foreach {check delay launch edge} {setup max rise rising setup max fall falling
      hold min fall rising hold min rise falling} {
    set worst ""
    foreach port [get_ports ${group}*] {
      set path [lindex [find_timing_paths -${launch}_from [get_clocks core_clk] -to $port -path_delay $delay] 0]
      if {$path == ""} {
        continue
      }
      set slack [get_property $path slack]
      puts [format "%s %-9s %-5s at the %-7s edge  slack %7.3f ns" $ddr_prefix [get_full_name $port] $check $edge $slack]
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst == ""} {
      puts "FAIL $ddr_prefix no $check path to $group at the $edge edge"
      exit 1
    }
    puts [format "%s %-9s %-5s at the %-7s edge  worst %7.3f ns" $ddr_prefix $group $check $edge $worst]
  }
}
