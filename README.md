# Savonlinna-PTT

Savonlinna-PTT is the pad tower trigger chip for one azimuthal slice of a forward muon sTGC sector, built in IHP SG13G2. It captures 48 pad hits per bunch crossing (BC) from four asynchronous hit links, aligns every pad in time (0 to 36 thirds of a BC), forms logical pads by a 3-of-4 coincidence, pairs them into 168 towers and sends one trigger candidate per BC through a DDR output with a forwarded clock, 11 core cycles after the BC's deskewed hits are complete. Every BC is kept for 512 BC in three 512x32 SRAMs, and the windows that an L1 accept selects are read out through a derandomizer of two 256x64 SRAMs. The core runs at 120.24 MHz, three core cycles to a BC, with no dead time. The chip is one flat level, `ptt_chip`, with its pad ring.

![Routed ptt_chip](runs/ptt_chip_routed.png)

The picture shows the routed chip of release 1.0 (`make picture-routed`; the placed chip is in runs/ptt_chip_place.png): the pad ring with the hit links and trigger output on the south edge in the board's order, the six SRAMs in one row along the north edge of the core with their pins facing south, and the standard cells and their wiring in the southern band.

## Status

**Release 1.0** is commit 04eab2e. `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` was run in a fresh clone of that commit with an empty build folder and an empty HOME. It rebuilt every stage from synthesis to the sealed GDS, and `signoff run signoff/ptt_chip.toml --release` gave SIGNOFF PASS: every group, modes `func` and `shift`, slow, typical and fast corners, the release bars, the `die_area_um2` goal, and the record check against runs/signoff.csv. The own checks passed too (runs/release.rst). Later commits change only documents, run records and report scripts. The RTL is frozen at commit e37173f (specification, section RTL freeze).

Every figure below comes from that release run, unless the last column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one BC per 3 core cycles, no dead time | 3.0 core cycles per BC, 0 missed BC | bench `test=workload` |
| Candidate latency | at most 15 core cycles at minimum and maximum deskew | 11 cycles at deskew 0 and 36 | bench `test=latency_min`, `test=latency_max` |
| Setup, every clock and corner | no negative slack | func +0.096 ns at the slow corner, TNS 0; shift +8.748 ns or more | sign-off `slack` |
| Hold at slow, typical and fast | no negative slack | func +0.336 / +0.179 / +0.090 ns; shift +0.278 / +0.138 / +0.051 ns | sign-off `slack` |
| DDR outputs, 5.0 ns setup and 1.5 ns hold at each forwarded edge | no negative slack | setup +1.213 ns, hold +1.157 ns at the slow corner | `make ddr-margin` |
| DDR margin for the receiver pad (plan) | over 0.96 ns: hold at the falling edge, setup at the rising edge | 1.157 ns and 1.213 ns at the slow corner | `make ddr-margin` |
| Flow timing against sign-off | within 25 ps in every mode and corner | largest difference 0.000 ns | `make correlation` |
| Hold buffers and delay cells | at most 8% of cell area | 0.21% (77 hold buffers and 10 delay cells, 1,421 um2) | `make hold-share` |
| Insertion delay, slow corner | 3.5 ns bc_clk and core_clk, 2.0 ns each lnk_clk | bc_clk 1.697, core_clk 3.114 (falling-edge registers; rising 1.758), lnk_clk 0.889 at most | `make clock-report` |
| Skew, slow corner | 0.6 ns bc_clk and core_clk, 0.5 ns each lnk_clk | 0.010, 0.142 rising and 0.183 falling, 0.015 at most | `make clock-report` |
| Relative insertion of core_clk and bc_clk at the fast corner | sets hold on every 3:1 crossing | +0.004 ns | `make clock-report` |
| Static IR drop | at most 2.5% per rail | VDD 1.18% (14.1 mV), VSS 0.92% (11.1 mV) | sign-off `ir` |
| Power | reported | 73.5 mW, `test=workload`, typical corner | sign-off `power` |
| TopMetal2 spacing over 5 um lines | 5 um | 0 violations | `make tm2-spacing` |
| Router violations, antennas, DRC, LVS | none | 0, 0, DRC passed (extra rules not in the verdict; 832 Pad.fR markers inside the bond pads not counted), LVS 26 of 26 | sign-off |
| Placed cells | about 29,500 at `DESKEW_TAPS` = 36 (plan, measured) | 32,257 after routing (sign-off's count), 29,587 after placement | sign-off `size` |
| Die outline | at most 5,228,103 um2 (goal) | 4092.00 x 1277.64 um, 5,228,102.88 um2 | sign-off `goals` |
| Starting utilization | 52% | core sized for 52%; 53.8% placed, 57.3% routed | `make utilization` |
| Mutants | 85% of the first draw, 70% of the control draw | 100% (30 of 30), 95% (19 of 20) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | sign-off `coverage` |

Closed: the specification and reference model, the full RTL of every unit and its freeze, the self-checking testbench with its twelve runs, mutants and coverage in CI, the constraints for both modes, the flow from synthesis to a sealed and filled GDS with scan, clock trees, shift-mode hold repair and an ECO stage, flow timing that agrees with sign-off in every mode and corner (runs/correlation.rst), the whole sign-off of the routed chip with the release bars, the project's own checks on it (`make own-checks`), the worst-path record (runs/worst_paths.rst), the output pads at the board load (runs/output_pads.rst), the hand-off views with their read-back (`make views views-check`, runs/views.rst) and the integration notes (doc/integration.rst).

Open (signoff/pending is empty):

- One control-draw mutant survives. It asserts the read enable of latency-buffer SRAM 2 during every write. The kit's SRAM allows a read and a write together (write-through), the stored word is unchanged, and the word it puts on the read port falls in core cycles in which the L1 logic copies nothing. The change is therefore invisible at every port, and no rule of the specification or of the macro forbids it. The bench has no check for it.
- The kit's extra DRC rules are not part of the verdict, as for any release of over 10,000 cells. A run of sign-off's DRC with them (`make drc-extra`) on a layout equal to the release GDS did not finish: its extra-rules part was still running after 3 h 49 min, when the run was stopped (runs/release.rst). Its density, well, front-end and back-end parts had ended.
- The LEF abstract obstructs every layer below TopMetal2 and TopMetal2 outside the bond pad openings. It serves floorplanning and bonding, not routing into the die.
- The timing models of the `func` mode have no arc from `core_clk` to the forwarded clocks, so the DDR outputs are timed from the netlist, SPEF and SDC views (doc/integration.rst).
- The flow's own final report (`final:` lines) loads both corners in one session and still reads the forwarded-clock outputs about 2 ns short. `make flow-timing` and `make ddr-margin`, one corner per session, are the flow's figures for them.
- Synthesis merges the address and control registers of the three latency-buffer macros, and of the two derandomizer macros. This is not free: the far macro's pins lose setup margin against the near one's (`A_MEN` of latency-buffer SRAM 2 at +0.175 ns, SRAM 0 at +0.564 ns, the second worst path of the chip), and hold is unaffected (runs/worst_paths.rst). Separate registers would add 35 flip-flops and leave the chip's worst path (+0.096 ns, the L1 tag fan-out) as it is. Every margin is positive, so the RTL stays frozen and the merge stays.

The locked limits bound the size at 62,000 cells, twice the planned 31,000 placed cells, because synthesis settings alone move the count by half (the limits' own reason).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ptt_chip.toml --only lock,design,bench,coverage,mutants`, the flow from synthesis through placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its bad-input case, and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves its database under `build/flow` (or `BUILD=...`) and reruns only when its inputs' content changes |
| `make cts`, `make route`, `make final` | Later stages of the flow; the clock-tree stage ends with a shift-mode hold repair |
| `make eco`, `make gds` | ECO on the routed database (shift-mode hold, then functional slew, capacitance, setup and hold), its final report and GDS, then the seal ring and fill |
| `make signoff` | Every stage to the sealed GDS, then `signoff run signoff/ptt_chip.toml` and the own checks; fails when either fails (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make flow-timing` | Setup and hold of the final database in each mode and corner, one corner per session at its own RC (run by `make eco`) |
| `make views`, `make views-check` | The hand-off views in `build/flow/views` and their read-back (`make views-check-bad` shows it failing on bad input); `make pinout` writes doc/pinout.csv |
| `make worst-paths`, `make output-pads`, `make ddr-margin` | The worst-path record, the output pads at the board load and the DDR margin per edge and corner, on sign-off's database |
| `make drc-extra` | Sign-off's DRC with the kit's extra rules, outside the verdict |
| `make ci` | The CI run above |
| `make report-ddr` | DDR output margins per edge on a trial clock tree |
| `make own-checks` | The project's own checks: scan shift through every chain, four-state reset check, insertion delay and skew, clock-path slew, hold-buffer share, utilization, TopMetal2 spacing and the flow's timing against sign-off's (`make own-checks-bad` shows each failing on a bad input) |
| `make picture`, `make picture-routed` | The layout pictures in runs/ |

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and is not committed.

## Documents

- `doc/interface.rst`: the specification of ports, registers, formats, cycle timing and resets.
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking, budgets and the derivation of the die.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: notes for chip integration, and `doc/pinout.csv`, the pinout written from the final database (generated by `make pinout`).
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
