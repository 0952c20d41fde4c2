# Savonlinna-PTT limits
kind = "block"
kit = "ihp-sg13g2"
# Twice the planned 31,000 placed cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Setup at the slow corner; hold at slow, typical and fast
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# Functional clocks: 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.3166
uncertainty_ns = [0.05, 0.2495]

[[timing.clock]]
name = ["bc_clk"]
modes = ["func"]
period_ns = 24.9498
uncertainty_ns = [0.05, 0.7485]

[[timing.clock]]
name = ["lnk_clk0", "lnk_clk1", "lnk_clk2", "lnk_clk3"]
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.3743]

[[timing.clock]]
name = ["trg_clk", "rdo_clk"]
modes = ["func"]
period_ns = 24.9498
uncertainty_ns = [0.05, 0.7485]

# Scan shift: 20 MHz from the bc_clk pad into every root
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Hit links: data changes 1.5 to 6.2 ns after the forwarded rising edge
[[timing.port]]
name = ["lnk_d*"]
modes = ["func"]
input_ns = [1.5, 6.2]
against = "pin"

# Control downlink: valid 12 ns after the bc_clk edge, held 2 ns
[[timing.port]]
name = ["ctl_d*"]
modes = ["func"]
input_ns = [2.0, 12.0]
against = "pin"

# Trigger and readout outputs: receiver needs 5.0 ns setup and 1.5 ns hold at each forwarded edge
[[timing.port]]
name = ["trg_d*", "rdo_d*"]
modes = ["func"]
output_ns = [-1.5, 5.0]
against = "pin"
both_edges = true

# Throughput: one BC per three core cycles, no dead time
[[goal]]
figure = "bench_core_cycles_per_bc"
max = 3.0

[[goal]]
figure = "bench_missed_bc"
max = 0

# Candidate latency at minimum and maximum deskew
[[goal]]
figure = "bench_max_candidate_latency_cycles"
max = 15

# Outline at RTL freeze: the pad-limited width and the height that 52% starting utilization gives
# (4092.00 x 1277.64 um)
[[goal]]
figure = "die_area_um2"
max = 5228103
