# Savonlinna-PTT

Savonlinna-PTT is the pad tower trigger chip for one azimuthal slice of a forward muon sTGC sector, built in IHP SG13G2. It captures 48 pad hits per bunch crossing (BC) from four asynchronous hit links, aligns every pad in time (0 to 36 thirds of a BC), forms logical pads by a 3-of-4 coincidence, pairs them into 168 towers and sends one trigger candidate per BC through a DDR output with a forwarded clock, 11 core cycles after the BC's deskewed hits are complete. Every BC is kept for 512 BC in three 512x32 SRAMs, and the windows that an L1 accept selects are read out through a derandomizer of two 256x64 SRAMs. The core runs at 120.24 MHz, three core cycles to a BC, with no dead time. The chip is one flat level, `ptt_chip`, with its pad ring.

![Routed ptt_chip](runs/ptt_chip_routed.png)

The picture shows the routed chip of release 2.3 (`make picture-routed`; the placed chip of release 2.1 is in runs/ptt_chip_place.png): the pad ring with the hit links and trigger output on the south edge in the board's order, the six SRAMs in one row along the north edge of the core with their pins facing south, and the standard cells and their wiring in the southern band. Releases 2.0 to 2.3 keep release 1.x's die, pad ring, macro row and power grid.

## Status

**Release 2.3** is built again from synthesis. Its RTL is release 2.2's, with the candidate veto after a BC phase error (specification, section Candidate veto after a BC phase error) in `rtl/` and its count scanned, and two repairs: `STATUS` bits 3:0 follow the links' overflow flags, so a link reset clears them and a write of 1 does not, and a read that meets a pending readback is ignored at the end of its packet, before any unit acts on it, so an ignored `MAP_DATA` read leaves `MAP_ADDR`. The scan stitch orders each chain segment as a snake over 50 um columns. The testbench carries release 2.2's slip runs and the new tests, and sign-off's `faults` check plants both faults again, removes the veto and makes latency-buffer SRAM 2 read in its write cycles, and needs the testbench to fail on each (runs/release_2_3.rst).

The release run built the chip in a fresh clone of commit 4e43b2c beside the project, with an empty build folder and an empty HOME (`make gds NUM_CORES=14`, 67 min). At commit 5b0acc5, which changes only the testbench, model and documents, `make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` rebuilt no stage and gave **SIGNOFF PASS, 30 passed**, with every own check and the power breakdown passing. `signoff run signoff/ptt_chip.toml --release` then ran on that build at commit c4db435, which adds the record: **SIGNOFF PASS, 31 passed**, the record, goals, lock and planted faults included. Release 2.3 is commit c4db435 (tag v2.3), and later commits change only documents and run records. Every release 2.3 figure below comes from that build. Release 2.1's come from its release run, whose final database a rebuild at commit bbe4f17 matched byte for byte (sha256 d69703ff...0e923b0) for the chain measurement.

| Target | Limit | Release 2.3 | Release 2.1 | Run |
|---|---|---|---|---|
| Setup WNS, func, slow corner | at least +0.25 ns (goal) | +0.523 ns, TNS 0 | +0.367 ns | sign-off `slack`, `goals` |
| Power, workload run, typical corner, func | at most 42.5 mW (goal) | 41.05 mW: clock network 17.66, registers 11.53, logic 2.15, SRAMs 1.85, pads 7.86 (the workload carries 12 phase slips) | 41.78 mW | sign-off `power`, `goals`; `make power-breakdown` (runs/power_r23.csv) |
| Setup, every mode and corner | no negative slack | func +0.523 / +1.488 / +1.787 ns; shift +9.578 / +9.202 / +8.985 ns (slow / typical / fast) | func +0.367 / +1.338 / +1.716; shift +9.151 / +8.904 / +8.763 | sign-off `slack` |
| Hold, every mode and corner | no negative slack | func +0.212 / +0.123 / +0.054 ns; shift +0.212 / +0.123 / +0.054 ns | func +0.261 / +0.124 / +0.054; shift +0.261 / +0.124 / +0.053 | sign-off `slack` |
| STATUS overflow bits, ignored reads, veto | as specified | the testbench passes on the RTL and both netlists, and fails on each of the four planted faults | | sign-off `bench`, `gatesim`, `faults` |
| Scan chain hops, routed chip | snake order in each segment | mean 23.08 um, longest 1,978.9 um (a step between clock domains), total 124,181 um | mean 78.99 um, longest 2,346.0 um, total 424,677 um | `make chain-hops`, `make snake-order` |
| Rising-edge core_clk skew, slow corner | at most 0.25 ns (target), 0.6 ns (limit) | **0.412 ns, target missed** (tb/pending) | 0.467 ns | `make clock-report` |
| core_clk insertion, slow corner | at most 3.15 ns (target), 3.5 ns (limit) | 3.085 ns (falling-edge registers) | 3.166 ns | `make clock-report` |
| bc_clk against core_clk's rising-edge mean, slow | within 0.1 ns (target) | +0.036 ns | +0.056 ns | `make clock-report` |
| Hold buffers and delay cells | at most 0.5% of cell area (target), 8% (limit) | **1.52%, target missed** (612 hold buffers, 9 delay cells; tb/pending) | 1.74% (704, 10) | `make hold-share` |
| Other insertion and skew, slow corner | 3.5 ns and 0.6 ns bc_clk, 2.0 ns and 0.5 ns each lnk_clk | bc_clk 1.927 ns, skew 0.035 ns; lnk_clk 0.930 ns at most, skew 0.021 ns at most; core_clk falling-edge skew 0.270 ns | 1.946, 0.032; 1.035, 0.023; 0.249 | `make clock-report` |
| Clock gates | no negative slack, both modes, every corner | 367 gates over 3,506 registers; worst enable +0.682 ns setup (slow) and +0.280 ns hold (fast) | 367 over 3,505; +1.279, +0.310 | sign-off `slack`; flow `final:` lines |
| Spare cells | about 50 clusters, no site more than 150 um from one | 45 clusters of 20 cells, largest distance 141.9 um | 45, 141.3 um | `make spare-check` |
| SRAM control registers | one set per macro | 18 own control registers for 6 macros | same | `make macro-regs` |
| DDR outputs at each forwarded edge | over 0.96 ns for the receiver pad (plan) | setup at the rising edge +1.165 ns, hold at the falling edge +1.409 ns, slow corner | +1.216, +1.365 | `make ddr-margin` |
| Flow timing against sign-off | within 25 ps in every mode and corner | 0.000 ns | 0.000 ns | `make correlation` |
| Static IR drop | at most 2.5% per rail | VDD 0.60% (7.25 mV), VSS 0.49% (5.9 mV) | 0.60%, 0.47% | sign-off `ir` |
| TopMetal2 spacing over 5 um lines | 5 um | 0 violations | 0 | `make tm2-spacing` |
| Scan shift, four-state reset check | every chain, no unknown output after reset | 4 chains of 1,350, 1,346, 1,337 and 1,352 flops with 40 lockup latches pass; no unknown output | pass | `make scan-shift`, `make xcheck` |
| Triplicated registers | three flops a bit on three clocks | 67 registers, 543 bits, 1,629 copy flops on 201 gated clocks | same | `make tmr-check` |
| Throughput, candidate latency | one BC per 3 cycles, at most 15 cycles | 3.0 cycles per BC, 0 missed BC, 11 cycles | same | sign-off `bench` and `gatesim` |
| Router violations, antennas, DRC, LVS | none | 0, 0, DRC passed (extra rules not in the verdict), LVS 26 of 26 | same | sign-off |
| Placed cells, wire length | about 31,000 planned | 32,707 placed cells, 2.207 m of wire | 33,056, 2.764 m | sign-off `size`, `record` |
| Die outline and utilization | release 1.x's outline | 4092.00 x 1277.64 um; 50.8% placed, 56.6% routed | 51.0%, 56.9% | sign-off `goals`, `make utilization` |
| Pinout and hand-off views | unchanged pinout; views read back | doc/pinout.csv written again from the final database, unchanged; the views of release 2.3 read back with 0 failures, their timing within 2.7 ps of sign-off | | `make pinout`, `make views views-check` |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 100% and 100%; 99.2% of lines, 98.9% of branches | 100%, 95%; 99.2%, 98.9% | sign-off `mutants`, `coverage` |

**Release 2.2** added the candidate veto as a metal-only change of release 2.1, wired from release 2.1's spare cells on its final database with only Metal1 to Metal5 and Via1 to Via4 changed (runs/release_2_2.rst). It was signed off on a staged build (`signoff run signoff/ptt_chip_veto.toml --record`, SIGNOFF PASS, 30 passed) and never had a clean release run; release 2.3 carries its function from synthesis. Its patches (`eco/`), make files (`veto.mk`, `veto_bench.mk`, `gds_layers.mk`), flow scripts (`flow/eco_veto*.tcl`, `scripts/veto_*`, `scripts/spare_access.py`, `scripts/wire_shapes.py`) and sign-off configuration stay in the tree, outside the build and CI. They run at commit bbe4f17, where `rtl/` is release 2.1's and `make signoff` builds and signs off release 2.1 and then release 2.2.

**Release 2.1** is commit 49564b7 (tag v2.1): release 2.0's function with the gate branch of the clock tree rebuilt, a set of control registers for each SRAM macro and 45 spare-cell clusters (runs/release_2_1.rst). **Release 2.0** is commit ce39ad7 (tag v2.0, runs/release_2_0.rst), with the core_clk registers clock-gated for power. **Release 1.1** is commit 95eb2c2: release 1.0 with the latency-buffer parity check, made as a functional ECO on release 1.0's routed database (runs/eco_parity.rst, runs/release_1_1.rst). **Release 1.0** is commit 04eab2e (tag v1.0, runs/release.rst). Each is built and signed off from its own commit: check it out in a clean clone and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` (release 2.1 used NUM_CORES=14).

Closed for release 2.3: the two RTL repairs with their tests and planted faults, the veto in the RTL with its slip runs, the snake order of the scan stitch with its check (`make snake-order`) and the chain measurement (`make chain-hops`), the specification and integration notes on the marker window, dropped hits, reads, readbacks and copies, the release run with sign-off, own checks, power breakdown and hand-off views, review rows P1 to P3 and the run record runs/release_2_3.rst.

Closed: the specification and reference model, the full RTL of every unit, the self-checking testbench with its twelve runs, mutants, coverage and planted faults in CI, the constraints for both modes, the flow from synthesis to a sealed and filled GDS with scan, clock gates, a rebuilt gate branch of the clock tree, spare cells, shift-mode hold repair and an ECO stage, flow timing that agrees with sign-off in every mode and corner, the project's own checks, clock gating with its proofs (`make proofs`), the lane proof across BC phase slips, the netlist checks of the triplicated registers and of the SRAM control registers, the hand-off views with their read-back (`make views views-check`) and the integration notes (doc/integration.rst).

Open (tb/pending lists the two missed targets):

- The rising-edge core_clk skew is 0.412 ns at the slow corner against the target of 0.25 ns (limit 0.6). The only scan clock gate of the kit, `sg13g2_slgcp_1`, is weak, so a gate with the two buffer levels below it takes about 0.5 ns, while the free tree crosses the 3.4 mm core in about 1.3 ns and runs about 0.2 ns faster on the extracted chip than its estimate at the tree (runs/release_2_1_trial.rst).
- The hold buffers and delay cells take 1.52% of the cell area against the target of 0.5%. The shift-mode repair at the tree inserts 445 of the 612, where a chain steps between registers of the gated and free branches. The snake order cut the hops to under a third, but left less wire delay on those steps, so that repair inserted 26 more buffers than in release 2.1 (runs/release_2_3.rst).
- The tests of the repairs cover the ignored read in one run and one seed, and the overflow bits on one random link and on the drifting link. The overflow model takes the highest safe FIFO fill (6) and the shortest transport delay (2 BC) from this testbench, and no run has a link overflow during the bring-up before the BCR.
- The history rule of the logical pads can carry a changed fire past the veto window while a pad starts a coincidence in at least one of every two thirds. The window covers such a run to deskewed time *e* + 42 (specification, section Candidate veto after a BC phase error). The slip runs hold the downlink back around each slip instead of modelling the lost or repeated nibble and readout byte, and no run simulates the veto with `test_mode` high. The SRAM model's read-and-write check uses `$error`, which stops a Verilator run (as sign-off's) but not an Icarus one.
- The power-by-unit report of `make trial-power` groups a clock gate held shut (the spare gates) as a clock cell, where sign-off groups it as logic, so the trial breakdown fails its group check by the spares' 0.08 mW. Timing sees the unused spare flops without a clock, because their gate's enable is tied low.
- The lane proof copies the per-link read history and gate hookup of `ptt_deskew` into its wrapper rather than proving them; the bench covers them with random delays of 0 to 36. The triplicated-register proof represents an upset by a free starting state with two copies agreeing, not by a flip at an arbitrary step; a single shared gate opened by a write or `corrected` would pass the proof, and only `make tmr-check` catches it.
- The kit's extra DRC rules are not part of the verdict, as for any release of over 10,000 cells; a run with them on release 1.0 did not finish in 3 h 49 min (runs/release.rst).
- The LEF abstract obstructs every layer below TopMetal2, and the timing models of the `func` mode have no arc from `core_clk` to the forwarded clocks (doc/integration.rst). The flow's `final:` lines do not print the forwarded clocks' slack; `make ddr-margin` and `make flow-timing` give those figures.

The locked limits bound the size at 62,000 cells, twice the planned 31,000 placed cells, because synthesis settings alone move the count by half (the limits' own reason).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants,faults`, the proofs and their bad-input cases (`make proofs proofs-bad`, the lane proof across phase slips included), the snake-order check of the scan stitch and its bad case, the flow from synthesis through placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its bad-input case, `signoff run --early` on the placed database, the checks of the triplicated registers and of the SRAM control registers on the synthesized netlist, the spare-cell check and the chain-hop measurement on the placed database, each with its bad-input cases.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves its database under `build/flow` (or `BUILD=...`) and reruns only when its inputs' content changes. Synthesis inserts the clock gates (flow/synth.tcl) |
| `make cts`, `make route`, `make final` | Later stages of the flow; the clock-tree stage splits large clock gates, builds the tree and ends with a shift-mode hold repair |
| `make eco`, `make gds` | ECO on the routed database (shift-mode hold, then functional slew, capacitance, setup and hold), its final report and GDS, then the seal ring and fill |
| `make signoff` | Every stage to the sealed GDS, `signoff run signoff/ptt_chip.toml`, the own checks and the power breakdown; fails when any of them fails (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make proofs`, `make proofs-bad` | The proofs of the triplicated register (`tmr-proof`), the per-BC deskew lane against release 1.1's (`lane-proof`) and across BC phase slips (`lane-slip-proof`), and the parity count (`parity-proof`), and each failing on a bad variant |
| `make tmr-check`, `make tmr-check-bad` | Three flops a bit on three gated clocks in every triplicated register of the synthesized netlist, and the check failing on merged and shared-gate copies |
| `make macro-regs`, `make macro-regs-bad` | Each SRAM macro's control pins driven by its own falling-edge registers in its own wrapper, on the synthesized netlist, and the check failing on merged copies |
| `make chain-hops`, `make snake-order` | The hops between consecutive scan flops of the final (or placed) database, traced through lockup latches and hold buffers, and the stitch's snake order on the column example and random sets; each has a `-bad` case |
| `make spare-check`, `make spare-check-bad` | The spare-cell clusters complete and one within 150 um of every standard-cell site, and the check failing with a cluster removed |
| `make trial-power`, `make trial-paths` | Power estimate and worst-path record of the clock-tree database, before routing |
| `make power-breakdown` | Sign-off's power split by group and unit (`make power-breakdown-bad` shows it failing on bad input) |
| `make flow-timing` | Setup and hold of the final database in each mode and corner, one corner per session at its own RC (run by `make eco`) |
| `make views`, `make views-check` | The hand-off views in `build/flow/views` and their read-back (`make views-check-bad` shows it failing on bad input); `make pinout` writes doc/pinout.csv |
| `make worst-paths`, `make output-pads`, `make ddr-margin` | The worst-path record, the output pads at the board load and the DDR margin per edge and corner, on sign-off's database |
| `make drc-extra` | Sign-off's DRC with the kit's extra rules, outside the verdict |
| `make ci` | The CI run above |
| `make report-ddr` | DDR output margins per edge on a trial clock tree |
| `make own-checks` | The project's own checks: scan shift through every chain, four-state reset check, insertion delay and skew, clock-path slew, hold-buffer share, utilization, TopMetal2 spacing, the flow's timing against sign-off's, the triplicated registers, the SRAM control registers, the spare cells and the scan chain hops (`make own-checks-bad` shows each failing on a bad input) |
| `make picture`, `make picture-routed` | The layout pictures in runs/ |

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and is not committed.

## Documents

- `doc/interface.rst`: the specification of ports, registers, formats, cycle timing and resets.
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking, budgets and the derivation of the die.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: notes for chip integration, and `doc/pinout.csv`, the pinout written from the final database (generated by `make pinout`).
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
