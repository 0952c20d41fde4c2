# Timing model of one mode at one corner

source [file join [file dirname [info script]] corner.tcl]
set project [file normalize [file join [file dirname [info script]] ../..]]
set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set spef $views/ptt_chip_$corner.spef
set model $views/ptt_chip_${mode}_$corner.lib
puts "timing_model: $mode mode, $corner corner"
read_db $database
read_corner_liberty $corner

# Read the constraints with the clocks propagated, then the corner's parasitics
set ::clock_tree_built 1
read_sdc $project/constraints/ptt_chip_$mode.sdc
puts "timing_model: parasitics from $spef"
read_spef $spef
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Write the model
write_timing_model -library_name ptt_chip_${mode}_$corner -cell_name ptt_chip $model
puts "timing_model: wrote $model, [file size $model] bytes"
