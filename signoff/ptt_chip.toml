include = "signoff/ptt_chip.limits.toml"
design = "design.json"
# The die is over 5 mm2 with six SRAMs, so every tool gets three times its time-out
patience = 3
# bc_clk and core_clk come from two pads, edge-aligned within 0.3 ns with three core periods to
# a bunch crossing; the SDC times every path between them (specification, section Clocks and cycle numbering)
related_clocks = [["bc_clk", "core_clk"]]

# The flow's build folder; the routed chip is the ECO variant's (make eco)
[vars]
build = "build/flow"

[files]
synth = "$build/results/ihp-sg13g2/ptt_chip/base/1_2_yosys.v"
odb = "$build/results/ihp-sg13g2/ptt_chip/eco/6_final.odb"
gds = "$build/results/ihp-sg13g2/ptt_chip/eco/6_final_sealed.gds"

# The kit's extra DRC rules are left out, as a release of over 10,000 cells does: on this die
# two of their six parts ran for over an hour (runs/route_first.rst)
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The project's model of the latency-buffer macro, which inverts a chosen stored bit on request
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/ptt_sram_512x32.v"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/ptt_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptt_chip_shift.sdc"]

# Board load on every output
[[timing.port]]
name = ["trg_*", "rdo_*", "scan_out*"]
load_ff = 5000

# Scan ports against the tester's strobe in the middle of the 50 ns shift cycle
[[timing.port]]
name = ["scan_in*"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 15.0]

# Functional ports during shift, held or ignored by the tester
[[timing.port]]
name = ["lnk_d*", "ctl_d*"]
modes = ["shift"]
input_ns = [5.0, 15.0]

# The tester strobes the functional outputs 5 ns before the end of the shift cycle: the DDR
# falling-edge registers launch at the falling scan clock edge, half a cycle in, and reach the
# 5 pF pads after a mid-cycle strobe (rdo output setup -0.60 ns against 15 ns, runs/route_first.rst)
[[timing.port]]
name = ["trg_*", "rdo_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Output pads at the board load
[[timing.macro_pin]]
name = ["u_pad_trg_d_*/pad", "u_pad_trg_clk/pad", "u_pad_rdo_d_*/pad", "u_pad_rdo_clk/pad", "u_pad_scan_out_*/pad"]
reason = "the 5 pF board load is above the output pads' Liberty limit, inside their delay tables"

# Scan, inserted by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added after synthesis; scan_out stays low outside test mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold shift data for half a cycle at each change of clock tree in the scan chains"

# Link crossings
# The top bit of a Gray count equals the binary count's, and synthesis keeps one register for both;
# in release 2.0's netlist it carries the binary name on links 1 and 2
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lnk_rx*.write_pointer_gray", "u_core.u_lnk_rx*.write_pointer[3]", "u_core.u_lnk_rx*.overflow", "u_core.u_lnk_fifo*.read_pointer_gray"]
reason = "Gray FIFO pointers and the sticky overflow flag, each through a two-flop ptt_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lnk_rx*.storage"]
reason = "FIFO entries, read only after the synchronized write pointer shows them; bounded below one core period"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_ctl.u_control.copy_*"]
modes = ["func"]
reason = "the chip reset and the voted LNK_RESET bits, released in each domain by its ptt_rstsync"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high while it shifts, and test mode bypasses the reset synchronizers"

# Falling-edge launch registers of the DDR outputs
[[timing.offset]]
name = ["u_core.u_trg_out.u_ddr.fall_*", "u_core.u_rdo_out.u_ddr_out.fall_*"]
reason = "the DDR outputs launch their second half and the forwarded clock's falling edge from falling-edge core_clk registers, whose clock arrives later than the rising-edge registers' by the core_clk input pad's falling delay (about 1.2 ns more than its rising delay at the slow corner); the port budget at both forwarded edges is timed by the slack check"

# Release targets
# Power of the workload run at the typical corner in the func mode, at most about 1 mW above
# release 2.0's 41.44 mW: the per-macro control registers, the spare clock gates, the branch
# buffers of the balanced tree and the veto count cost a little clock power
[[goal]]
figure = "power_mw"
max = 42.5

# Setup at the slow corner of at least the setup uncertainty again, gate enables included
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.25

# Faults of this design that the testbench must catch
[[fault]]
name = "status_overflow_sticky"
patch = "tests/cases/fault_status_overflow_sticky.patch"
fails = "bench"

[[fault]]
name = "read_ignored_late"
patch = "tests/cases/fault_read_ignored_late.patch"
fails = "bench"

[[fault]]
name = "no_veto"
patch = "tests/cases/fault_no_veto.patch"
fails = "bench"

[[fault]]
name = "sram2_read_in_write"
patch = "tests/cases/fault_sram2_read_in_write.patch"
fails = "bench"
