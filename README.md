# Savonlinna-PTT

Savonlinna-PTT is the pad tower trigger chip for one azimuthal slice of a forward muon sTGC sector, built in IHP SG13G2. It captures 48 pad hits per bunch crossing (BC) from four asynchronous hit links, aligns every pad in time (0 to 36 thirds of a BC), forms logical pads by a 3-of-4 coincidence, pairs them into 168 towers and sends one trigger candidate per BC through a DDR output with a forwarded clock, 11 core cycles after the BC's deskewed hits are complete. Every BC is kept for 512 BC in three 512x32 SRAMs, and the windows that an L1 accept selects are read out through a derandomizer of two 256x64 SRAMs. The core runs at 120.24 MHz, three core cycles to a BC, with no dead time. The chip is one flat level, `ptt_chip`, with its pad ring.

![Routed ptt_chip](runs/ptt_chip_routed.png)

The picture shows the routed chip of runs/route_fourth.rst (`make picture-routed`; the placed chip is in runs/ptt_chip_place.png): the pad ring with the hit links and trigger output on the south edge in the board's order, the six SRAMs in one row along the north edge of the core with their pins facing south, and the standard cells and their wiring in the southern band.

## Status

The routed chip of runs/route_fourth.rst passes the whole sign-off (`signoff run signoff/ptt_chip.toml`: SIGNOFF PASS, every group, modes `func` and `shift`, slow, typical and fast corners) and the project's own checks. The figures below come from that run, made with the sources of commit aa308f7; its routing and clock trees are those of runs/route_third.rst (commit 6f2985f), on which the ECO stage was run again. The RTL is frozen at commit e37173f (specification, section RTL freeze).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one BC per 3 core cycles, no dead time | 3.0 core cycles per BC, 0 missed BC | bench `test=workload` |
| Candidate latency | at most 15 core cycles at minimum and maximum deskew | 11 cycles at deskew 0 and 36 | bench `test=latency_min`, `test=latency_max` |
| Setup, every clock, slow corner | no negative slack | func +0.106 ns, TNS 0; shift +8.749 ns or more at every corner | runs/route_fourth.rst |
| Hold at slow, typical and fast | no negative slack | func +0.336 / +0.179 / +0.090 ns; shift +0.278 / +0.138 / +0.051 ns | runs/route_fourth.rst |
| DDR outputs, 5.0 ns setup and 1.5 ns hold at each forwarded edge | no negative slack | setup +1.212 ns, hold +1.158 ns at the slow corner | runs/route_fourth.rst |
| DDR margin for the receiver pad (plan) | over 0.96 ns: hold at the falling edge, setup at the rising edge | 1.158 ns and 1.212 ns at the slow corner | runs/route_fourth.rst |
| Hold buffers and delay cells | at most 8% of cell area | 0.21% (77 hold buffers and 10 delay cells, 1,421 um2) | `make hold-share` |
| Insertion delay, slow corner | 3.5 ns bc_clk and core_clk, 2.0 ns each lnk_clk | bc_clk 1.666, core_clk 3.056 (falling-edge registers; rising 1.703), lnk_clk 0.873 at most | `make clock-report` |
| Skew, slow corner | 0.6 ns bc_clk and core_clk, 0.5 ns each lnk_clk | 0.009, 0.131 rising and 0.167 falling, 0.014 at most; 0.131 across bc_clk and core_clk | `make clock-report` |
| Relative insertion of core_clk and bc_clk at the fast corner | sets hold on every 3:1 crossing | +0.014 ns | `make clock-report` |
| Static IR drop | at most 2.5% per rail | VDD 1.18% (14.1 mV), VSS 0.92% (11.1 mV) | sign-off `ir` |
| TopMetal2 spacing over 5 um lines | 5 um | 0 violations | `make tm2-spacing` |
| Router violations, antennas, DRC, LVS | none | 0, 0, DRC passed (extra rules not run; 832 Pad.fR markers inside the bond pads not counted), LVS 26 of 26 | runs/route_fourth.rst |
| Placed cells | about 31,000 (planned) | 32,234 after routing (sign-off's count), 29,587 after placement | runs/route_fourth.rst, runs/route_third.rst |
| Starting utilization | 52% | core sized for 52%; 53.8% placed, 57.3% routed | `make utilization` |
| Die outline | pad-limited width, height from 52% | 4092.00 x 1277.64 um, die_area_um2 5,228,102.88 | sign-off figures |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 18 of 20 | `make ci` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | `make ci` |

Closed: the specification and reference model, the full RTL of every unit and its freeze, the self-checking testbench with its twelve runs, mutants and coverage in CI, the constraints for both modes, the flow from synthesis to a sealed and filled GDS with scan, clock trees, shift-mode hold repair and an ECO stage, the whole sign-off of the routed chip, and the project's own checks on it (`make own-checks`).

Open (signoff/pending): nothing. The locked limits bound the size at 62,000 cells, twice the planned 31,000 placed cells, since synthesis settings alone move the count by half (the limits' own reason); the plan's measured size stays about 29,500 placed cells at `DESKEW_TAPS` = 36.

Limits of the sign-off run: the kit's extra DRC rules were left out, as a release of over 10,000 cells does (`[decks] extra_rules = false`); on this die two of their six parts ran for over an hour in runs/route_first.rst. The results were made in stages in the build folders `build/flow_b` (synthesis to the routed database, runs/route_third.rst) and `build/flow_c` (a copy of it, where the ECO stage, the final report, the GDS and the seal ring were run again with the final `flow/eco.tcl`), and sign-off read them with `-D build=build/flow_c`. `make signoff NUM_CORES=8` was then run in a fresh clone of commit aa308f7 with an empty build folder: it rebuilt every stage, gave SIGNOFF PASS with the same figures (the record check passed) and passed the own checks, in 1 h 24 min (runs/route_fourth.rst).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ptt_chip.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its bad-input case, and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves its database under `build/flow` (or `BUILD=...`) and reruns only when its inputs' content changes |
| `make cts`, `make route`, `make final` | Later stages of the flow; the clock-tree stage ends with a shift-mode hold repair |
| `make eco`, `make gds` | ECO on the routed database (shift-mode hold, then functional slew, capacitance, setup and hold), its final report and GDS, then the seal ring and fill |
| `make signoff` | Every stage to the sealed GDS, then `signoff run signoff/ptt_chip.toml` and the own checks; fails when either fails |
| `make ci` | The CI run above |
| `make report-ddr` | DDR output margins per edge on a trial clock tree |
| `make own-checks` | The project's own checks: scan shift through every chain, four-state reset check, insertion delay and skew, clock-path slew, hold-buffer share, utilization and TopMetal2 spacing (`make own-checks-bad` shows each failing on a bad input) |
| `make picture`, `make picture-routed` | The layout pictures in runs/ |

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and is not committed.

## Documents

- `doc/interface.rst`: the specification of ports, registers, formats, cycle timing and resets.
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking, budgets and the derivation of the die.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: notes for chip integration and the pinout.
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
