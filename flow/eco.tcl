# Timing and electrical ECO on the routed database
#
# Runs in two sessions, one for each mode, each through the flow's 'run' target with
# FLOW_VARIANT=eco and ECO_MODE set. Both read the extraction of the base flow's final stage,
# which uses the kit's OpenRCX rules as sign-off does, with the slow and fast corners loaded,
# each at its own RC (flow/rc_corners.tcl).
#   shift: reads the base flow's 6_final.odb with the shift-mode constraints and repairs hold,
#          which the flow's own stages repair only at the clock tree; writes 6_0_eco_shift.odb.
#   func:  reads 6_0_eco_shift.odb with the functional constraints and repairs slew and
#          capacitance, then setup, then hold; writes 6_1_fill.odb, whose final report and GDS
#          the flow then makes.
# In each session the new and resized cells are legalized with every other cell held in place,
# the nets whose pins changed or moved are routed again, antennas are repaired, and the func
# session puts the fill cells back.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ECO_MODE)
set base [file join [file dirname $::env(RESULTS_DIR)] base]
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$base/6_final.spef"}]
if {$mode == "shift"} {
  read_db $base/6_final.odb
} else {
  read_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/ptt_chip_$mode.sdc
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/rc_corners.tcl
read_corner_spefs $spef $::env(RESULTS_DIR)/eco_${mode}_input $::env(CORNERS)
set block [ord::get_db_block]

proc eco_report {stage} {
  set stage ${::mode}_$stage
  puts "eco: $stage"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_$stage.rpt
  set count 0
  set file [open $::env(REPORTS_DIR)/eco_$stage.rpt]
  foreach line [split [read $file] \n] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $file
  puts "eco: $stage slew and capacitance violations: $count"
}

# Leave the DDR outputs out of the functional repair. With two corners loaded, the forwarded
# clocks' latency mixes them, so the outputs read about 2 ns short here while sign-off, one corner
# at a time, passes them; the repair would speed up the data alone. Sign-off times them.
if {$mode == "func"} {
  set_false_path -to [get_ports {trg_* rdo_*}]
}

eco_report before
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The routing layers and adjustments of the global routing stage
source $::env(FASTROUTE_TCL)
source $::env(FLOW_SCRIPTS)/global_route.tcl

remove_fillers
global_route -start_incremental
# Delay each DDR data bit's rising-edge launch by one sg13g2_dlygate4sd3_1 ahead of its XOR
# The forwarded clocks' falling edge comes from a falling-edge register, which sees core_clk
# through the input pad's slower falling edge, so the rising-edge data reached only 0.575 ns of
# hold at that edge at the slow corner (runs/route_third.rst), against more than 0.96 ns that the
# plan keeps for the receiver pad's own slower falling edge (plan, section DDR outputs). The
# delay cell adds about 0.54 ns there and takes the same from the 2.0 ns of setup that the same
# launch has at the rising edge. The falling-edge launches and the forwarded clocks keep their
# paths.
if {$mode == "func"} {
  set delayed 0
  foreach xor [get_cells -quiet {u_core.u_trg_out.u_ddr.g_data*.u_xor u_core.u_rdo_out.u_ddr_out.g_data*.u_xor}] {
    # Trace each input back through buffers and delay cells to its register
    # Hold repair at the clock tree stage may already have put a delay cell of the same kind there.
    set rising {}
    set already 0
    foreach pin [get_pins -of_objects $xor -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set delay_cells 0
      while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_dlygate* $master]} {
          incr delay_cells
        } elseif {![string match sg13g2_buf_* $master]} {
          break
        }
        set iterm [$source findITerm A]
      }
      if {[string match *rise_data* [[$driver getNet] getName]] || [string match *rise_data* [$source getName]]} {
        lappend rising $pin
        set already $delay_cells
      }
    }
    if {[llength $rising] != 1} {
      utl::error FLW 961 "[get_full_name $xor] has [llength $rising] inputs from a rising-edge data register."
    }
    if {$already > 0} {
      puts "eco: [get_full_name $xor] already has a delay cell behind its rising-edge launch"
      incr delayed
      continue
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [lindex $rising 0] \
      -buffer_name ddr_hold_delay_${delayed}_ -net_name ddr_hold_delay_net_${delayed}_
    set cell [sta::sta_to_db_inst [get_cells ddr_hold_delay_${delayed}_*]]
    set location [[sta::sta_to_db_inst $xor] getLocation]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    incr delayed
  }
  if {$delayed != 10} {
    utl::error FLW 962 "Found $delayed DDR data XORs, not the 10 of trg_d and rdo_d."
  }
  puts "eco: $delayed DDR data bits delayed at their rising-edge launch"
}

if {$mode == "func"} {
  repair_design -slew_margin 10 -cap_margin 10 -match_cell_footprint -verbose
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -match_cell_footprint -verbose
}
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Legalize with every untouched cell held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [lindex [dict get $existing $name] 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again every net whose pins changed or moved
set changed 0
set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $existing $name] && [dict get $existing $name] == [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [dict values $dirty] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $dirty] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations after routing, $rounds antenna rounds"
if {![design_is_routed]} {
  utl::error FLW 960 "The ECO left unrouted nets."
}

if {$mode == "shift"} {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco_shift.odb
  puts "eco: done"
  exit
}

filler_placement $::env(FILL_CELLS)
global_connect
estimate_parasitics -global_routing
eco_report after_estimate

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "eco: done"
exit
