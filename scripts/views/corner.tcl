# Corner libraries

set ::corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# Read the cells, pads and SRAMs of one corner and nothing else
# A session that holds two corners times the fast model with the slow corner's clock-to-output,
# so every session that writes or times a corner loads that corner alone.
proc read_corner_liberty {corner} {
  if {![dict exists $::corner_files $corner]} {
    error "unknown corner '$corner'"
  }
  if {![info exists ::env(SRAM_NAMES)] || [llength $::env(SRAM_NAMES)] == 0} {
    error "SRAM_NAMES is not set"
  }
  lassign [dict get $::corner_files $corner] cell_lib io_lib sram_corner
  set flow_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set files [list $flow_lib/$cell_lib.lib $flow_lib/$io_lib.lib]
  foreach sram $::env(SRAM_NAMES) {
    lappend files $sram_lib/${sram}_$sram_corner.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "$file is missing"
    }
    read_liberty $file
  }
  return $files
}
