# DDR output report on a trial clock tree
# A forwarded clock gets its source latency only through a built tree, so with ideal clocks
# its outputs look 2 to 5 ns late. The placed design is given a throwaway tree here, with the
# slow corner alone loaded, and each output is judged at both edges of its forwarded clock.

set results $::env(RESULTS)
set flow_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Load the slow corner alone
read_liberty $flow_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $flow_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach sram {256x16 512x32 256x64} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $results/3_place.odb
read_sdc constraints/ptt_chip_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Read the flow's tree settings
set settings [dict create]
set config [open flow/backend.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(CTS_\w+)\s*=\s*(\S+)} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Build the tree, keeping the pads out of it
puts "ddr: building a trial clock tree"
set_dont_use [get_lib_cells sg13g2_IOPad*]
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size [dict get $settings CTS_CLUSTER_SIZE] \
  -distance_between_buffers [dict get $settings CTS_BUF_DISTANCE]
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set ddr_prefix "ddr:"
source [file dirname [info script]]/ddr_edges.tcl
