# Routed database at one corner

# Load the corner's views only
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set names {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set views [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C] \
  typ [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C]]
lassign [dict get $views $corner] cells pads macros
read_liberty $platform/$cells.lib
read_liberty $platform/$pads.lib
foreach name $names {
  read_liberty $sram/${name}_$macros.lib
}
read_db $odb

# Read the extraction at the corner's RC
source [file dirname [info script]]/../flow/rc_corners.tcl
read_corner_spefs $spef $out/$mode $corner

set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/ptt_chip_$mode.sdc
