# Savonlinna-PTT

Savonlinna-PTT is the pad tower trigger chip for one azimuthal slice of a forward muon sTGC sector, built in IHP SG13G2. It captures 48 pad hits per bunch crossing (BC) from four asynchronous hit links, aligns every pad in time (0 to 36 thirds of a BC), forms logical pads by a 3-of-4 coincidence, pairs them into 168 towers and sends one trigger candidate per BC through a DDR output with a forwarded clock, 11 core cycles after the BC's deskewed hits are complete. Every BC is kept for 512 BC in three 512x32 SRAMs, and the windows that an L1 accept selects are read out through a derandomizer of two 256x64 SRAMs. The core runs at 120.24 MHz, three core cycles to a BC, with no dead time. The chip is one flat level, `ptt_chip`, with its pad ring.

![Routed ptt_chip](runs/ptt_chip_routed.png)

The picture shows the routed chip of release 2.1 (`make picture-routed`; the placed chip is in runs/ptt_chip_place.png): the pad ring with the hit links and trigger output on the south edge in the board's order, the six SRAMs in one row along the north edge of the core with their pins facing south, and the standard cells and their wiring in the southern band. Releases 2.0 to 2.2 keep release 1.x's die, pad ring, macro row and power grid. Release 2.2's change, its used spare cells and new wires over the tower region, is drawn in runs/ptt_chip_veto.png (`make veto-picture`).

## Status

**Release 2.2** adds the candidate veto after a BC phase error (specification, section Candidate veto after a BC phase error): for 18 BC after `STATUS` bit 8 sets, the chip sends no candidate. It is a metal-only change of release 2.1, wired from release 2.1's spare cells on release 2.1's final database, with every cell kept in place and only Metal1 to Metal5 and Via1 to Via4 changed (runs/release_2_2.rst). Its RTL, testbench, reference model and SRAM model are release 2.1's with the patches in `eco/`, and `rtl/`, `tb/` and `model/` stay release 2.1's. `make signoff` now builds and signs off release 2.1 and then release 2.2.

Release 2.2 is signed off on a staged build and not yet released: the clean `make signoff` run from an empty build folder, and `signoff run --release` on both configurations, are still to be run. The staged build rebuilt release 2.1 from commit e586b4f in a fresh clone (`make gds NUM_CORES=14`), with a final database byte-identical to release 2.1's release run (sha256 d69703ff...0e923b0), on which `signoff run signoff/ptt_chip.toml` gave SIGNOFF PASS (30 passed) and every own check and the power breakdown passed. `make veto-gds NUM_CORES=14` then made release 2.2 on it, and `signoff run signoff/ptt_chip_veto.toml --record` gave **SIGNOFF PASS, 30 passed**, with its own checks and power breakdown passing. The figures below come from that staged build, made with the flow of commit d082d83, with release 2.1's from its release run beside them (equal to the staged rebuild's).

| Target | Limit | Release 2.2 (staged build) | Release 2.1 | Run |
|---|---|---|---|---|
| Cells added, removed, moved, resized | none | 0, 0, 0, 0 | | sign-off `frozen` (6 of 6: base_layers, ports, pins, pin_order, outline, clock_tree) |
| Layers that differ from release 2.1 | Metal1 to Metal5 and Via1 to Via4 at most | Metal1 to Metal5 and Via1 to Via4 (drawn, and the fill of Metal2 to Metal5); every base layer, its fill and TopMetal1/2 identical | | `make gds-layers` |
| Rerouted nets | only those the change touches | **100: 91 of the 92 touched nets and 9 released neighbours, target missed** (tb/pending) | | sign-off `frozen`, `make veto-nets` |
| Equivalence with the patched RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | | sign-off |
| Setup WNS, func, slow | at least +0.25 ns (goal) | +0.366 ns, TNS 0 | +0.367 ns | sign-off `slack`, `goals` |
| Power, workload run, typical, func | at most 42.5 mW (goal) | 42.15 mW: clock 18.46, registers 11.59, logic 2.38, SRAMs 1.85, pads 7.87 (the workload now carries slips) | 41.78 mW | sign-off `power`, `goals`; `make power-breakdown` |
| Setup, every mode and corner | no negative slack | func +0.366 / +1.331 / +1.711; shift +9.164 / +8.911 / +8.768 ns | func +0.367 / +1.338 / +1.716; shift +9.151 / +8.904 / +8.763 | sign-off `slack` |
| Hold, every mode and corner | no negative slack | func +0.270 / +0.130 / +0.057; shift +0.268 / +0.128 / +0.053 ns | func +0.261 / +0.124 / +0.054; shift +0.261 / +0.124 / +0.053 | sign-off `slack` |
| core_clk skew and insertion with the used spare flops | 0.6 ns and 3.5 ns, slow | 0.455 ns and 3.175 ns, 8 spare flops counted | 0.467 ns and 3.166 ns | `make clock-report` |
| Veto window, slips of both directions | as specified | 12 slips in the workload run (a pair 6 BC apart) and 6 in the forming run, checked at the first and last vetoed BC; pass on the RTL and both netlists, and fail on a model without the veto | | sign-off `bench`, `gatesim`; `make veto-bench-bad` |
| Lane agreement after a phase error | a stated number of cycles | 38 cycles (`DESKEW_TAPS` + 2), proved at 36 and 31 taps, a counterexample at 37 | excluded | `make lane-slip-proof`, `lane-slip-proof-bad` |
| Mutants and coverage | 85% and 70%; 90%; the SRAM-2 read mutant caught | 100% and 100%, mutant 98 caught; 99.2% of lines, 98.9% of branches | 100% and 95% | sign-off `mutants`, `coverage` |
| IR drop, DRC, LVS, antennas, router | as release 2.1 | VDD 0.61%; DRC pass; LVS 26 of 26; 0; 0 | 0.60%; pass; 26 of 26; 0; 0 | sign-off |
| Own checks of release 2.1 | pass | every one passes, with its three missed targets (skew, insertion, hold-buffer share 1.74%) | same | run record Release 2.2 |
| Release 2.1 | SIGNOFF PASS against its record, byte-identical final database | staged rebuild: SIGNOFF PASS, 30 passed, database sha256 d69703ff...0e923b0 | | `signoff run signoff/ptt_chip.toml` |

**Release 2.1** is commit 49564b7 (tag v2.1). It is release 2.0's function, cycle for cycle at every port in normal operation, built again from synthesis in the same pad ring, outline, macro row and power grid, with the margins that the clock gating gave away partly recovered and 45 spare-cell clusters placed for metal-only changes (specification, section Spare cells). After a BC phase slip the deskewed hits differ from release 1.1's until the per-BC lines have flushed, as in release 2.0 (specification, section Clock gating). The testbench, reference model and injecting SRAM model stay release 1.1's, locked. Three changes were made (doc/plan.rst, section Margin recovery and spare cells): the gate branch of the core_clk tree is built again after the tree builder and every free rising-edge register gets one buffer stage (flow/cts_gate_feed.tcl), each SRAM macro has its own control registers and the L1 read address no longer waits for the copy start decision (RTL), and the spare cells are placed after global placement (flow/spare_cells.tcl).

`make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record` ran in a fresh clone of commit 3fe3c29 beside the project, with an empty build folder and an empty HOME. It built the chip from synthesis to the sealed GDS, signed it off (**SIGNOFF PASS, 29 passed**) and wrote the record, and passed every own check and the power breakdown. `signoff run signoff/ptt_chip.toml --release` then ran on that build at commit 49564b7, which adds only the record and tb/pending, and gave **SIGNOFF PASS, 30 passed**, the lock, record and goal checks included (runs/release_2_1.rst, section Release run). Later commits change only documents and run records. A staged build of the same flow before the DDR gates were held in place (commit 970f888) gave SIGNOFF PASS too (runs/release_2_1.rst).

Every release 2.1 figure below comes from that clean build (the release run) unless the last column names another run. Release 2.0's figure, from its release run, stands beside it.

| Target | Limit | Release 2.1 | Release 2.0 | Run |
|---|---|---|---|---|
| Setup WNS, func, slow corner | at least +0.25 ns (goal) | +0.367 ns, TNS 0 | +0.115 ns | sign-off `slack`, `goals` |
| Power, workload run, typical corner, func | at most 42.5 mW (goal) | 41.8 mW: clock network 18.3, registers 11.6, logic 2.4, SRAMs 1.8, pads 7.7 | 41.4 mW: 18.2, 11.6, 2.2, 1.8, 7.7 | sign-off `power`, `goals`; `make power-breakdown` |
| Rising-edge core_clk skew, slow corner | at most 0.25 ns (target), 0.6 ns (limit) | **0.467 ns, target missed** (tb/pending) | 0.487 ns | `make clock-report` |
| core_clk insertion, slow corner | at most 3.15 ns (target), 3.5 ns (limit) | **3.166 ns (falling-edge registers), target missed** (tb/pending); 3.145 ns in the staged build | 3.286 ns | `make clock-report` |
| bc_clk against core_clk's rising-edge mean, slow | within 0.1 ns (target) | +0.056 ns | +0.027 ns | `make clock-report` |
| Hold buffers and delay cells | at most 0.5% of cell area (target), 8% (limit) | **1.74%, target missed** (704 hold buffers, 10 delay cells; tb/pending) | 1.07% | `make hold-share` |
| Setup, every mode and corner | no negative slack | func +0.367 / +1.338 / +1.716 ns; shift +9.151 / +8.904 / +8.763 ns (slow / typical / fast) | func +0.115 / +1.315 / +1.750; shift +9.542 / +9.140 / +8.915 | sign-off `slack` |
| Hold, every mode and corner | no negative slack | func +0.261 / +0.124 / +0.054 ns; shift +0.261 / +0.124 / +0.053 ns | func +0.169 / +0.103 / +0.061; shift +0.169 / +0.103 / +0.050 | sign-off `slack` |
| Clock-gating setup and hold | no negative slack, both modes, every corner | timed with every mode and corner above; worst gate enable +1.279 ns setup (slow) and +0.310 ns hold (fast); 367 gates (45 of them spare) over 3,505 registers (90 of them spare) | +0.393 ns, +0.283 ns; 322 gates over 3,416 registers | sign-off `slack`; flow `final:` lines |
| Other insertion and skew, slow corner | 3.5 ns and 0.6 ns bc_clk, 2.0 ns and 0.5 ns each lnk_clk | bc_clk 1.946 ns, skew 0.032 ns; lnk_clk 1.035 ns at most, skew 0.023 ns at most; core_clk falling-edge skew 0.249 ns | 1.989, 0.053; 0.978, 0.020; 0.214 | `make clock-report` |
| Spare cells | about 50 clusters, no site more than 150 um from one | 45 clusters of 20 cells (900 cells), largest distance 141.3 um | none | `make spare-check` |
| SRAM control registers | one set per macro | 18 own control registers for 6 macros; the 17 address registers stay shared | merged | `make macro-regs` |
| DDR outputs at each forwarded edge | over 0.96 ns for the receiver pad (plan) | setup at the rising edge +1.216 ns, hold at the falling edge +1.365 ns, slow corner | +1.201, +1.191 | `make ddr-margin` |
| Flow timing against sign-off | within 25 ps in every mode and corner | 0.000 ns | 0.000 ns | `make correlation` |
| Static IR drop | at most 2.5% per rail | VDD 0.60% (7.2 mV), VSS 0.47% (5.6 mV) | 0.62%, 0.48% | sign-off `ir` |
| TopMetal2 spacing over 5 um lines | 5 um | 0 violations | 0 | `make tm2-spacing` |
| Scan shift, four-state reset check | every chain, no unknown output after reset | 4 chains of 1,343, 1,348, 1,337 and 1,352 flops with 38 lockup latches pass; no unknown output | pass | `make scan-shift`, `make xcheck` |
| Triplicated registers | three flops a bit on three clocks | 67 registers, 543 bits, 1,629 copy flops on 201 gated clocks | same | `make tmr-check` |
| Throughput, candidate latency, parity flags and `LBUF_PARITY` | one BC per 3 cycles, at most 15 cycles, every event | 3.0 cycles per BC, 0 missed BC, 11 cycles | same | locked bench, sign-off `bench` and `gatesim`; `make parity-proof` |
| Router violations, antennas, DRC, LVS | none | 0, 0, DRC passed (extra rules not in the verdict), LVS 26 of 26 | same | sign-off |
| Placed cells | about 31,000 planned | 33,056 (sign-off), 5,380 functional registers | 31,420, 5,371 | sign-off `size` |
| Die outline and utilization | 5,228,103 um2 (goal), release 1.x's outline | 4092.00 x 1277.64 um; 51.0% placed, 56.9% routed | same die; 50.2%, 55.5% | sign-off `goals`, `make utilization` |
| Pinout | unchanged | unchanged | | doc/pinout.csv, `make views-check` |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 100% and 95%; 99.2% of lines, 98.9% of branches | 100%, 95%; 99.2%, 98.8% | sign-off `mutants`, `coverage` |

**Release 2.0** is commit ce39ad7 (tag v2.0, runs/release_2_0.rst), with the core_clk registers clock-gated for power. **Release 1.1** is commit 95eb2c2: release 1.0 with the latency-buffer parity check, made as a functional ECO on release 1.0's routed database (runs/eco_parity.rst, runs/release_1_1.rst). **Release 1.0** is commit 04eab2e (tag v1.0, runs/release.rst). Each is built and signed off from its own commit: check it out in a clean clone and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, which at 95eb2c2 builds release 1.0 and then the ECO of release 1.1, and signs off both. This checkout no longer holds the ECO files of release 1.1, which stay in that commit.

Closed for release 2.2: the veto's patches of the RTL, testbench, model and SRAM model (`eco/`), its specification with the window derived from the lane proof across phase slips (`make lane-slip-proof`), the metal-only change from spare cells with its scratch routing and splice (`make veto-gds`), its sign-off configuration with `[frozen]` against release 2.1 (SIGNOFF PASS on the staged build), the per-layer GDS comparison (`make gds-layers`), the rerouted-net check (`make veto-nets`), the run record runs/release_2_2.rst and review rows V1 to V7.

Closed: the specification and reference model, the full RTL of every unit, the self-checking testbench with its twelve runs, mutants and coverage in CI, the constraints for both modes, the flow from synthesis to a sealed and filled GDS with scan, clock gates, a rebuilt gate branch of the clock tree, spare cells, shift-mode hold repair and an ECO stage, flow timing that agrees with sign-off in every mode and corner, the whole sign-off of release 2.1 with the project's own checks, clock gating with its proofs (`make proofs`) and the netlist checks of the triplicated registers and of the SRAM control registers, release 2.0's worst-path record (runs/worst_paths_2_0.rst), the trial and the routed runs of release 2.1 with their worst paths and power by unit (runs/release_2_1_trial.rst, runs/release_2_1.rst), the hand-off views with their read-back (`make views views-check`) and the integration notes (doc/integration.rst), which say how to use the spares for a metal-only change.

Open (tb/pending lists the four missed targets):

- Release 2.2 is not released: the clean `make signoff` from an empty build folder and an empty HOME, and `signoff run --release` on both configurations, have not been run. Its views were written from the staged build and read back (`make views views-check`, pinout unchanged).
- Release 2.2 reroutes 100 nets against the 92 it touches. The router could not place the changed nets' pin vias beside the held vias of nine neighbouring nets in the same cells, so a second pass released those nine, one of them a leaf net of the free core_clk tree (runs/release_2_2.rst).
- The spare outputs of release 2.1 were never routed, and other nets' Metal2 covers about half of them, so release 2.2 spreads over 11 clusters. The history rule of the logical pads can carry a changed fire past the veto window while a pad starts a coincidence in at least one of every two thirds; the window covers such a run to deskewed time *e* + 42 (specification, section Candidate veto after a BC phase error).
- The release 2.2 testbench models the outputs after a slip and holds the downlink back around each slip instead of modelling the lost or repeated nibble and readout byte. No run simulates the veto with `test_mode` high. The SRAM model's check uses `$error`, which stops a Verilator run (as sign-off's) but not an Icarus one.

- The rising-edge core_clk skew is 0.467 ns at the slow corner against the release target of 0.25 ns (limit 0.6). The only scan clock gate of the kit, `sg13g2_slgcp_1`, is weak, so a gate with the two buffer levels below it takes about 0.5 ns, while the free tree crosses the 3.4 mm core in about 1.3 ns and runs about 0.2 ns faster on the extracted chip than its estimate at the tree. Four arrangements of the gate branch were tried (runs/release_2_1_trial.rst).
- The core_clk insertion is 3.166 ns at the slow corner, at a falling-edge register of the tower map's SRAM, against the release target of 3.15 ns (release 2.0 3.286). The staged build met it at 3.145 ns; the release build, with the DDR output gates held in place, placed that leaf 0.02 ns later.
- The hold buffers and delay cells take 1.74% of the cell area against the target of 0.5% (release 2.0 1.07%). The shift-mode repair at the tree inserts 419 of the 704, where the scan chains hop between registers of the gated and free branches. They were not analysed by chain.
- The power-by-unit report of `make trial-power` takes its toggle rates from sign-off's power check run on the unrouted database, which stops before extraction, and its own power report groups a clock gate held shut (the spare gates) as a clock cell, where sign-off groups it as logic, so the trial breakdown fails its group check by the spares' 0.08 mW.
- Timing sees the unused spare flops without a clock, because their gate's enable is tied low; the clock report counts only the clocked ones (8 in release 2.2).
- After a BC phase slip the per-BC deskew lines differ from release 1.1's for 38 cycles (`make lane-slip-proof`); release 2.1 sends the candidates formed from them, and release 2.2 vetoes them.
- The lane proof copies the per-link read history and gate hookup of `ptt_deskew` into its wrapper rather than proving them; the bench covers them with random delays of 0 to 36.
- The triplicated-register proof represents an upset by a free starting state with two copies agreeing, not by a flip at an arbitrary step; a single shared gate opened by a write or `corrected` would pass the proof, and only `make tmr-check` catches it.
- In release 2.1 one control-draw mutant survives: it asserts the read enable of latency-buffer SRAM 2 during every write, which the kit's SRAM allows. Release 2.2's SRAM model stops a run on it, and its mutants run catches it.
- The kit's extra DRC rules are not part of the verdict, as for any release of over 10,000 cells; a run with them on release 1.0 did not finish in 3 h 49 min (runs/release.rst).
- The LEF abstract obstructs every layer below TopMetal2, and the timing models of the `func` mode have no arc from `core_clk` to the forwarded clocks (doc/integration.rst). The flow's `final:` lines no longer print the forwarded clocks' slack, which read about 2 ns short with both corners loaded; `make ddr-margin` and `make flow-timing` give those figures.

The locked limits bound the size at 62,000 cells, twice the planned 31,000 placed cells, because synthesis settings alone move the count by half (the limits' own reason).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the configurations of releases 2.1 and 2.2, the release 2.2 testbench's bad-input cases, the proofs and their bad-input cases (`make proofs proofs-bad`, the lane proof across phase slips included), the flow from synthesis through placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its bad-input case, `signoff run --early` on the placed database, the checks of the triplicated registers and of the SRAM control registers on the synthesized netlist, and the spare-cell check on the placed database, each with its bad-input cases.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves its database under `build/flow` (or `BUILD=...`) and reruns only when its inputs' content changes. Synthesis inserts the clock gates (flow/synth.tcl) |
| `make cts`, `make route`, `make final` | Later stages of the flow; the clock-tree stage splits large clock gates, builds the tree and ends with a shift-mode hold repair |
| `make eco`, `make gds` | ECO on the routed database (shift-mode hold, then functional slew, capacitance, setup and hold), its final report and GDS, then the seal ring and fill |
| `make signoff` | Release 2.1: every stage to the sealed GDS, `signoff run signoff/ptt_chip.toml`, the own checks and the power breakdown; then release 2.2 (`make veto-signoff`); fails when any of them fails (`SIGNOFF_FLAGS=--release` applies the release bars to both) |
| `make veto-src`, `make veto-synth` | The patched copy of the sources in `build/veto_src` (`eco/veto_rtl.patch`, `eco/veto_bench.patch`) and its fresh synthesis |
| `make veto-eco`, `make veto-gds` | Release 2.2: the spare-cell connections on release 2.1's final database, the changed nets routed in a scratch session and spliced back, the final report, GDS, seal ring and fill with release 2.1's front-end fill |
| `make veto-signoff`, `make veto-own-checks` | `signoff run signoff/ptt_chip_veto.toml`, release 2.2's own checks and power breakdown (`make veto-own-checks-bad` shows each own check failing on a bad input) |
| `make gds-layers`, `make veto-nets`, `make veto-paths`, `make veto-picture` | The GDS layers that differ from release 2.1, the rerouted nets against the touched ones, the worst paths through the new logic, and the picture of the changed region |
| `make veto-bench`, `make veto-bench-bad`, `make veto-sram-bad` | The slip runs of the release 2.2 testbench, and the testbench failing on a model without the veto and on RTL that reads SRAM 2 while writing it |
| `make proofs`, `make proofs-bad` | The proofs of the triplicated register (`tmr-proof`), the per-BC deskew lane against release 1.1's (`lane-proof`) and across BC phase slips (`lane-slip-proof`), and the parity count (`parity-proof`), and each failing on a bad variant |
| `make tmr-check`, `make tmr-check-bad` | Three flops a bit on three gated clocks in every triplicated register of the synthesized netlist, and the check failing on merged and shared-gate copies |
| `make macro-regs`, `make macro-regs-bad` | Each SRAM macro's control pins driven by its own falling-edge registers in its own wrapper, on the synthesized netlist, and the check failing on merged copies |
| `make spare-check`, `make spare-check-bad` | The spare-cell clusters complete and one within 150 um of every standard-cell site, and the check failing with a cluster removed |
| `make trial-power`, `make trial-paths` | Power estimate and worst-path record of the clock-tree database, before routing |
| `make power-breakdown` | Sign-off's power split by group and unit (`make power-breakdown-bad` shows it failing on bad input) |
| `make flow-timing` | Setup and hold of the final database in each mode and corner, one corner per session at its own RC (run by `make eco`) |
| `make views`, `make views-check` | The hand-off views in `build/flow/views` and their read-back (`make views-check-bad` shows it failing on bad input); `make pinout` writes doc/pinout.csv |
| `make worst-paths`, `make output-pads`, `make ddr-margin` | The worst-path record, the output pads at the board load and the DDR margin per edge and corner, on sign-off's database |
| `make drc-extra` | Sign-off's DRC with the kit's extra rules, outside the verdict |
| `make ci` | The CI run above |
| `make report-ddr` | DDR output margins per edge on a trial clock tree |
| `make own-checks` | The project's own checks: scan shift through every chain, four-state reset check, insertion delay and skew, clock-path slew, hold-buffer share, utilization, TopMetal2 spacing, the flow's timing against sign-off's and the triplicated registers (`make own-checks-bad` shows each failing on a bad input) |
| `make picture`, `make picture-routed` | The layout pictures in runs/ |

The project needs these installed tools: the sign-off command `signoff` (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every result and is not committed.

## Documents

- `doc/interface.rst`: the specification of ports, registers, formats, cycle timing and resets.
- `doc/plan.rst`: the implementation plan, with the floorplan, clocking, budgets and the derivation of the die.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: notes for chip integration, and `doc/pinout.csv`, the pinout written from the final database (generated by `make pinout`).
- `runs/`: the run table (`runs/runs.rst`) and a record of each run that decided something.
