# Savonlinna-PTT scan shift mode

# Scan clock
# The bc_clk pad drives all six clock roots through the scan clock muxes
create_clock -name scan_clk -period 50.0 [get_ports bc_clk]
set_clock_uncertainty -setup 1.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Hold the test mode high, so that each clock mux passes the scan clock and each domain
# takes its reset straight from rst_n
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop shifts
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n high while it shifts
set_case_analysis 1 [get_ports rst_n]

# Board
set_load 5.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# Scan chains, against the tester's strobe in the middle of the cycle
set_input_delay -clock scan_clk -max 15.0 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 5.0 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 15.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0.0 [get_ports scan_out*]

# Functional ports, held or ignored by the tester while it shifts
set functional_inputs [get_ports {lnk_d* ctl_d*}]
set_input_delay -clock scan_clk -max 15.0 $functional_inputs
set_input_delay -clock scan_clk -min 5.0 $functional_inputs
# The tester strobes the functional outputs 5 ns before the end of the cycle, not in its
# middle: the DDR falling-edge registers launch at the falling scan clock edge, half a cycle
# in, and reach their pads (5 pF) 9 to 10 ns later at the slow corner, after a mid-cycle strobe.
set functional_outputs [get_ports {trg_d* trg_clk rdo_d* rdo_clk}]
set_output_delay -clock scan_clk -max 5.0 $functional_outputs
set_output_delay -clock scan_clk -min 0.0 $functional_outputs

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
