# Savonlinna-PTT

Savonlinna-PTT is the pad tower trigger chip for one azimuthal slice of a forward muon sTGC sector, built in IHP SG13G2. It captures 48 pad hits per bunch crossing (BC) from four asynchronous hit links, aligns every pad in time (0 to 36 thirds of a BC), forms logical pads by a 3-of-4 coincidence, pairs them into 168 towers and sends one trigger candidate per BC through a DDR output with a forwarded clock, 11 core cycles after the BC's deskewed hits are complete. Every BC is kept for 512 BC in three 512x32 SRAMs, and the windows that an L1 accept selects are read out through a derandomizer of two 256x64 SRAMs. The core runs at 120.24 MHz, three core cycles to a BC, with no dead time. The chip is one flat level, `ptt_chip`, with its pad ring.

![Routed ptt_chip](runs/ptt_chip_routed.png)

The picture shows the routed chip of release 1.0 (`make picture-routed`; the placed chip is in runs/ptt_chip_place.png): the pad ring with the hit links and trigger output on the south edge in the board's order, the six SRAMs in one row along the north edge of the core with their pins facing south, and the standard cells and their wiring in the southern band.

![Region changed by the ECO of release 1.1](runs/eco_parity_region.png)

Release 1.1 adds 326 cells to that layout and moves none. The second picture shows the strip of the core that the ECO changed (`make parity-picture`), with the new cells in red: the count, the read multiplexer gates and bits 106:104 by the L1 queue on the left, and the XOR trees beside the read data registers of the three latency-buffer macros on the right.

## Status

**Release 1.1** is commit 95eb2c2. It is release 1.0 with the latency-buffer parity check (specification, section Parity check): bits 106:104 of each derandomizer word flag a parity error in latency-buffer word 2, 1 and 0, and register 0x0A `LBUF_PARITY` counts the copied entries with an error. It was made as a functional ECO on the routed, signed-off database of release 1.0 (runs/eco_parity.rst). `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` was run in a fresh clone of that commit with an empty build folder and an empty HOME. It rebuilt release 1.0 from synthesis to the sealed GDS and signed it off, then built the ECO on that database and signed it off with `signoff run signoff/ptt_chip_parity.toml --release`. Both gave SIGNOFF PASS with the release bars, the record and goal checks included, and the own checks of both releases passed, in 135 minutes (runs/release_1_1.rst). The clone lay outside the folder that holds the locked limits, so its lock check was not applicable; the lock check passed in the staged build's sign-off of release 1.1 (runs/eco_parity.rst). The release 1.1 database is byte-identical to the staged build's, and release 1.0's to its own release. Later commits change only documents and run records.

Every figure below is release 1.1's and comes from that release run, unless the last column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one BC per 3 core cycles, no dead time | 3.0 core cycles per BC, 0 missed BC | bench `test=workload` |
| Candidate latency | at most 15 core cycles at minimum and maximum deskew | 11 cycles at deskew 0 and 36 | bench `test=latency_min`, `test=latency_max` |
| Parity flags and `LBUF_PARITY` | every event and every run | flags checked in every event of all twelve runs, the count at the end of each; one, two and three words of an entry, the last entry of a four-entry window, a stale event's entry and a clear in the cycle of an error | bench of `signoff/ptt_chip_parity.toml`, on the RTL and both netlists |
| Count saturation and clear | saturating at 0xFFFF, an error in the clearing cycle counts | proved by induction | `make parity-proof` |
| Setup, every clock and corner | no negative slack | func +0.085 ns at the slow corner, TNS 0; shift +8.765 ns or more | sign-off `slack` |
| Hold at slow, typical and fast | no negative slack | func +0.338 / +0.181 / +0.092 ns; shift +0.278 / +0.138 / +0.051 ns | sign-off `slack` |
| DDR outputs, 5.0 ns setup and 1.5 ns hold at each forwarded edge | no negative slack, and over 0.96 ns for the receiver pad (plan) | setup at the rising edge +1.213 ns, hold at the falling edge +1.157 ns at the slow corner | `make ddr-margin` on the staged build (runs/eco_parity.rst) |
| Flow timing against sign-off | within 25 ps in every mode and corner | largest difference 0.000 ns | `make correlation` |
| Hold buffers and delay cells | at most 8% of cell area | 0.21% (77 hold buffers and 10 delay cells, 1,421 um2) | `make hold-share` |
| Insertion delay, slow corner | 3.5 ns bc_clk and core_clk, 2.0 ns each lnk_clk | bc_clk 1.701, core_clk 3.115 (falling-edge registers), lnk_clk 0.889 at most | `make clock-report` |
| Skew, slow corner | 0.6 ns bc_clk and core_clk, 0.5 ns each lnk_clk | 0.011, 0.165 rising and 0.184 falling, 0.014 at most | `make clock-report` |
| Static IR drop | at most 2.5% per rail | VDD 1.18% (14.2 mV), VSS 0.93% (11.1 mV) | sign-off `ir` |
| Power | reported | 73.8 mW, `test=workload`, typical corner | sign-off `power` |
| TopMetal2 spacing over 5 um lines | 5 um | 0 violations | `make tm2-spacing` |
| Scan shift and four-state reset check | every chain, no unknown output after reset | 4 chains pass, chain 3 now 1,646 flops; no unknown output | `make scan-shift`, `make parity-xcheck` |
| Router violations, antennas, DRC, LVS | none | 0, 0, DRC passed (extra rules not in the verdict; 832 Pad.fR markers inside the bond pads not counted), LVS 26 of 26 | sign-off |
| Placed cells | about 29,500 (plan, measured) | 32,605 after routing (sign-off's count) | sign-off `size` |
| Die outline | at most 5,228,103 um2 (goal) | 4092.00 x 1277.64 um, 5,228,102.88 um2 | sign-off `goals` |
| Utilization | 52% at the start | 57.5% routed | `make utilization` |
| Mutants | 85% of the first draw, 70% of the control draw | 100% (30 of 30), 95% (19 of 20) | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.2% of lines, 98.0% of branches | sign-off `coverage` |

The ECO's own targets (runs/eco_parity.rst):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells of release 1.0 moved | 0 | 0, and 0 resized | sign-off `frozen`, goal |
| Cells added | at most 478, twice the 239 cells that synthesis gives the new logic with the read multiplexer | 326 | sign-off `frozen`, goal |
| Cells removed | only fill and tie cells | the 3 tie cells of `A_DIN[42:40]`; 1,403 fill cells under the new cells, 118 put back in the gaps | sign-off `frozen` |
| Nets rerouted | at most 1,000 | 729 | sign-off `frozen`, goal |
| New paths, setup at the slow corner | at least +0.3 ns | +0.397 ns (the count), +1.976 ns (bits 106:104) | `make parity-timing` |
| WNS and worst hold of every mode and corner | at most 20 ps below release 1.0 | func setup at the slow corner 11 ps below (+0.085 against +0.096 ns); every other figure within 9 ps or better | sign-off goals, `make parity-timing` |
| Equivalence with the fresh synthesis of the patched RTL | proved | 6,522 of 6,522 registers, 12 of 12 outputs, 1,122 of 1,122 macro inputs | sign-off `equiv` |

**Release 1.0** is commit 04eab2e (tag v1.0), whose figures are in runs/release.rst. This checkout still builds it exactly: `make gds` builds its sealed chip in `build/flow` and `signoff run signoff/ptt_chip.toml` signs it off, while `make signoff` signs off both releases. The RTL of both is frozen at commit e37173f (specification, section RTL freeze); release 1.1's changes live in eco/lbuf_parity.patch.

Closed: the specification and reference model, the full RTL of every unit and its freeze, the self-checking testbench with its twelve runs, mutants and coverage in CI, the constraints for both modes, the flow from synthesis to a sealed and filled GDS with scan, clock trees, shift-mode hold repair and an ECO stage, flow timing that agrees with sign-off in every mode and corner (runs/correlation.rst), the whole sign-off of both releases with the release bars, the project's own checks on both (`make own-checks`, `make parity-own-checks`), the parity check as a scripted functional ECO with its patch, injecting SRAM model, proof and timing comparison (runs/eco_parity.rst), the worst-path record of release 1.0 (runs/worst_paths.rst), the output pads at the board load (runs/output_pads.rst), the hand-off views of both releases with their read-back (`make views views-check`, runs/views.rst, runs/release_1_1.rst) and the integration notes (doc/integration.rst).

Open (signoff/pending is empty):

- 1,713 endpoints of release 1.0 lost over 20 ps of setup at the slow corner in the func mode, and fewer at the other corners and in hold (runs/eco_parity.rst lists the counts and the tightest). None fails. The largest losses are on the paths that the ECO changed on purpose: the 16 `reg_read_data` registers of `ptt_l1` (0.6 to 1.4 ns, +2.296 ns left) and two address decode gates that the ECO moved behind a buffer to make room on full nets (353 ps, +0.270 ns left). The split picks the load nearest the new cell, not the one with the most slack.
- The worst path, the `tag_valid[2]` enable tree, lost 11 ps to the coupling of rerouted wires beside it, although no new cell loads it.
- Even parity finds an odd number of upset bits in a word and no even number. The workload run flips two bits of one word and checks that no flag is set.
- The bench reaches the clear-in-the-cycle-of-an-error case from outside and infers the cycle from the count (1 read where a clear that wins would give 0); it cannot watch the cycle itself.
- The mutant draw of the release 1.1 configuration placed one of its 50 mutants in `ptt_lbuf_parity` (caught). The count rests on the proof, and the flags on the injection cases.
- One control-draw mutant survives in both releases. It asserts the read enable of latency-buffer SRAM 2 during every write. The kit's SRAM allows a read and a write together (write-through), the stored word is unchanged, and the word it puts on the read port falls in core cycles in which the L1 logic copies nothing and the parity flags are not sampled. The change is therefore invisible at every port, and no rule of the specification or of the macro forbids it. The bench has no check for it.
- The kit's extra DRC rules are not part of either verdict, as for any release of over 10,000 cells. A run of sign-off's DRC with them (`make drc-extra`) on a layout equal to the release 1.0 GDS did not finish: its extra-rules part was still running after 3 h 49 min, when the run was stopped (runs/release.rst).
- The LEF abstract obstructs every layer below TopMetal2 and TopMetal2 outside the bond pad openings. It serves floorplanning and bonding, not routing into the die.
- The timing models of the `func` mode have no arc from `core_clk` to the forwarded clocks, so the DDR outputs are timed from the netlist, SPEF and SDC views (doc/integration.rst).
- The flow's own final report (`final:` lines) loads both corners in one session and still reads the forwarded-clock outputs about 2 ns short. `make flow-timing` and `make ddr-margin`, one corner per session, are the flow's figures for them. In the ECO's own session the falling-edge registers of SRAM 1 read as untimed, for the same kind of reason, so the session leaves them out and `make parity-timing` times them.
- Synthesis merges the address and control registers of the three latency-buffer macros, and of the two derandomizer macros. This is not free: the far macro's pins lose setup margin against the near one's (`A_MEN` of latency-buffer SRAM 2 at +0.175 ns, SRAM 0 at +0.564 ns, in release 1.0), and hold is unaffected (runs/worst_paths.rst). Every margin is positive, so the RTL stays frozen and the merge stays.

The locked limits bound the size at 62,000 cells, twice the planned 31,000 placed cells, because synthesis settings alone move the count by half (the limits' own reason).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ptt_chip.toml --only lock,design,bench,coverage,mutants`, the same checks' first three on release 1.1's patched sources (`signoff run signoff/ptt_chip_parity.toml --only lock,design,bench`), the proof of the parity count and its bad-input cases, the flow from synthesis through placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its bad-input case, and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves its database under `build/flow` (or `BUILD=...`) and reruns only when its inputs' content changes |
| `make cts`, `make route`, `make final` | Later stages of the flow; the clock-tree stage ends with a shift-mode hold repair |
| `make eco`, `make gds` | ECO on the routed database (shift-mode hold, then functional slew, capacitance, setup and hold), its final report and GDS, then the seal ring and fill |
| `make signoff` | Release 1.0: every stage to the sealed GDS, `signoff run signoff/ptt_chip.toml` and the own checks; then release 1.1: the ECO, `signoff run signoff/ptt_chip_parity.toml` and its own checks. Fails when any of them fails (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make flow-timing` | Setup and hold of the final database in each mode and corner, one corner per session at its own RC (run by `make eco`) |
| `make views`, `make views-check` | The hand-off views of release 1.0 in `build/flow/views` and of release 1.1 in `build/flow/views_parity`, and their read-back (`make views-check-bad` shows it failing on bad input); `make pinout` writes doc/pinout.csv |
| `make worst-paths`, `make output-pads`, `make ddr-margin` | The worst-path record, the output pads at the board load and the DDR margin per edge and corner, on sign-off's database |
| `make drc-extra` | Sign-off's DRC with the kit's extra rules, outside the verdict |
| `make parity-src`, `make parity-synth` | Release 1.1: the patched copy of the sources in `build/parity_src`, and its fresh synthesis in the flow variant `parity` |
| `make parity-trial`, `make parity-eco`, `make parity-gds` | Release 1.1: the ECO placed and timed before routing; the ECO on release 1.0's routed database with its final report and GDS; the seal ring and fill |
| `make parity-own-checks` | Release 1.1's own checks: those of release 1.0 on its database, the four-state reset check of the patched RTL, the proof of the count (`make parity-proof`) and every endpoint against release 1.0 (`make parity-timing`); `make parity-own-checks-bad` shows each failing on a bad input |
| `make parity-picture` | The picture of the region that the ECO changed (runs/eco_parity_region.png) |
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
