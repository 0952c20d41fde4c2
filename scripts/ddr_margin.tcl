# DDR output margin per forwarded edge

set odb $::env(ODB)
set spef $::env(SPEF)
set mode func
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir $out

source [file dirname [info script]]/load_corner.tcl

# Judge each output at both forwarded edges
# A rising core_clk launch meets the rising forwarded edge for setup and the falling one for
# hold, and a falling launch the other way round (see the constraints).
set found 0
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
      if {$worst == "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst == ""} {
      puts "FAIL ddr_margin: no $check path to $group at the $edge edge"
      exit 1
    }
    incr found
    puts [format "ddr_margin: %s %-5s %-5s at the %-7s edge worst %.3f ns" $corner $group $check $edge $worst]
  }
}
file delete $out/${mode}_$corner.spef
