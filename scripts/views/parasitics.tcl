# Extracted parasitics per corner

set project [file normalize [file join [file dirname [info script]] ../..]]
source $project/flow/rc_corners.tcl
set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $views/work/ptt_chip_nominal.spef
file mkdir $views/work
puts "parasitics: reading $database"
read_db $database

# Extract at the rules' nominal capacitance, as sign-off does
puts "parasitics: extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $nominal
puts "parasitics: wrote $nominal, [file size $nominal] bytes"

# Write each corner's copy with its capacitance unit
foreach corner {slow typ fast} {
  set spef $views/ptt_chip_$corner.spef
  write_corner_spef $nominal $corner $spef
  puts "parasitics: wrote $spef, *C_UNIT [dict get $::rc_corner_cap $corner] PF"
}
