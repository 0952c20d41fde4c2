# RC corners of the extracted parasitics

# Sign-off times the slow corner with the kit's maximum RC and the fast corner with its minimum,
# which its SPEF files give as 1.12 and 0.88 times the nominal capacitance of the kit's OpenRCX
# rules (runs/correlation.rst). Timing the nominal extraction at both corners read the routed
# chip's slow-corner setup 0.21 ns better than sign-off.
set ::rc_corner_cap {slow 1.12 typ 1.0 fast 0.88}

# Write a copy of a nominal SPEF with the corner's capacitance unit
proc write_corner_spef {nominal corner path} {
  set scale [dict get $::rc_corner_cap $corner]
  set input [open $nominal]
  set output [open $path w]
  set found 0
  while {!$found && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set found 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    error "$nominal has no *C_UNIT line"
  }
}

# Read a nominal SPEF into each corner of the session at that corner's RC
proc read_corner_spefs {nominal prefix corners} {
  foreach corner $corners {
    set path ${prefix}_$corner.spef
    write_corner_spef $nominal $corner $path
    if {[llength $corners] > 1} {
      read_spef -corner $corner $path
    } else {
      read_spef $path
    }
  }
}
