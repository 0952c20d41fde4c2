# Earlier flow view of the routed chip

# Times a database as the ECO and final report did before the RC corners: the slow and fast
# corners in one session, both on the nominal extraction. Used for the before table of
# runs/correlation.rst.
set odb $::env(ODB)
set spef $::env(SPEF)
set mode $::env(MODE)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set names {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
define_corners slow fast
read_liberty -corner slow $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach name $names {
  read_liberty -corner slow $sram/${name}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/${name}_fast_1p32V_m55C.lib
}
read_db $odb
read_spef $spef
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/ptt_chip_$mode.sdc
sta::set_recovery_removal_checks_enabled 0

# Report each corner with and without the forwarded-clock outputs
foreach corner {slow fast} {
  puts "probe: $mode $corner all endpoints"
  report_checks -path_delay max -corner $corner -format end -group_path_count 1 -digits 4
  report_checks -path_delay min -corner $corner -format end -group_path_count 1 -digits 4
}
