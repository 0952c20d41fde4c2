# Savonlinna-PTT

Savonlinna-PTT is the pad tower trigger chip for one azimuthal slice of a forward muon sTGC sector, built in IHP SG13G2. It captures 48 pad hits per bunch crossing (BC) from four asynchronous hit links, aligns every pad in time (0 to 36 thirds of a BC), forms logical pads by a 3-of-4 coincidence, pairs them into 168 towers and sends one trigger candidate per BC through a DDR output with a forwarded clock, 11 core cycles after the BC's deskewed hits are complete. Every BC is kept for 512 BC in three 512x32 SRAMs, and the windows that an L1 accept selects are read out through a derandomizer of two 256x64 SRAMs. The core runs at 120.24 MHz, three core cycles to a BC, with no dead time. The chip is one flat level, `ptt_chip`, with its pad ring.

![Routed ptt_chip](runs/ptt_chip_routed.png)

The picture shows the routed chip of release 2.0 (`make picture-routed`; the placed chip is in runs/ptt_chip_place.png): the pad ring with the hit links and trigger output on the south edge in the board's order, the six SRAMs in one row along the north edge of the core with their pins facing south, and the standard cells and their wiring in the southern band. Release 2.0 keeps release 1.x's die, pad ring, macro row and power grid.

## Status

**Release 2.0** is commit ce39ad7. It is release 1.1's function, cycle for cycle at every port, with the core_clk registers clock-gated for power (specification, section Clock gating), built again from synthesis in the same pad ring and outline. The sources are release 1.1's with the parity check folded in, and the testbench, reference model and injecting SRAM model are release 1.1's, locked for this release. The staged build of that commit gave SIGNOFF PASS with 29 checks passed, and every own check passed (runs/release_2_0.rst). `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` was then run in a fresh clone of ce39ad7 with an empty build folder and an empty HOME. It built the chip from synthesis to the sealed GDS, signed it off with the release bars (**SIGNOFF PASS, 30 passed**, the lock, record and goal checks included), and passed every own check and the power breakdown, in 105 minutes (6,294 s). Its final database is byte-identical to the staged build's, and every sign-off figure equals the staged build's apart from the RTL simulation time (runs/release_2_0.rst, section Release run). Later commits change only documents and run records.

Every figure below is release 2.0's and comes from the release run of commit ce39ad7, whose sign-off and own-check figures equal the staged build's (runs/release_2_0.rst), unless the last column names another run. Release 1.1's figure stands beside it where the target is to hold it.

| Target | Limit | Release 2.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Power, workload run, typical corner, func | at most 50 mW (goal) | 41.4 mW: clock network 18.2, registers 11.6, logic 2.2, SRAMs 1.8, pads 7.7 | 73.8 mW: 29.6, 32.4, 2.4, 1.8, 7.7 | sign-off `power`, `goals`; `make power-breakdown` |
| Setup WNS, func, slow corner | at least +0.085 ns (goal) | +0.115 ns, TNS 0 | +0.085 ns | sign-off `slack`, `goals` |
| Setup, every mode and corner | no negative slack | func +0.115 / +1.315 / +1.750 ns; shift +9.542 / +9.140 / +8.915 ns (slow / typical / fast) | func +0.085 / +1.367 / +1.751; shift +9.248 / +8.934 / +8.765 | sign-off `slack` |
| Hold, every mode and corner | no negative slack | func +0.169 / +0.103 / +0.061 ns; shift +0.169 / +0.103 / +0.050 ns | func +0.338 / +0.181 / +0.092; shift +0.278 / +0.138 / +0.051 | sign-off `slack` |
| Clock-gating setup and hold | no negative slack, both modes, every corner | timed with every mode and corner above; 322 gates over 3,416 registers, worst gate enable +0.393 ns setup (slow) and +0.283 ns hold (fast) in the flow's final report | no gates | sign-off `slack`; flow `final:` lines |
| DDR outputs at each forwarded edge | over 0.96 ns for the receiver pad (plan) | setup at the rising edge +1.201 ns, hold at the falling edge +1.191 ns, slow corner | +1.213, +1.157 | `make ddr-margin` |
| Flow timing against sign-off | within 25 ps in every mode and corner | 0.000 ns | 0.000 ns | `make correlation` |
| Insertion delay, slow corner | 3.5 ns bc_clk and core_clk, 2.0 ns each lnk_clk | bc_clk 1.989, core_clk 3.286 (falling-edge registers), lnk_clk 0.978 at most | 1.701, 3.115, 0.889 | `make clock-report` |
| Skew, slow corner | 0.6 ns bc_clk and core_clk, 0.5 ns each lnk_clk | 0.053; core_clk 0.487 rising, 0.214 falling; 0.020 at most | 0.011; 0.165, 0.184; 0.014 | `make clock-report` |
| Hold buffers and delay cells | at most 8% of cell area | 1.07% (412 hold buffers, 9 delay cells) | 0.21% | `make hold-share` |
| Static IR drop | at most 2.5% per rail | VDD 0.62% (7.5 mV), VSS 0.48% (5.8 mV) | 1.18%, 0.93% | sign-off `ir` |
| TopMetal2 spacing over 5 um lines | 5 um | 0 violations | 0 | `make tm2-spacing` |
| Scan shift, four-state reset check | every chain, no unknown output after reset | 4 chains of 1,342, 1,346, 1,333 and 1,350 flops pass; no unknown output | pass | `make scan-shift`, `make xcheck` |
| Triplicated registers | three flops a bit on three clocks | 67 registers, 543 bits, 1,629 copy flops on 201 gated clocks | not gated | `make tmr-check` |
| Throughput, candidate latency, parity flags and `LBUF_PARITY` | one BC per 3 cycles, at most 15 cycles, every event | 3.0 cycles per BC, 0 missed BC, 11 cycles at deskew 0 and 36, flags and count checked in all twelve runs | same | locked bench, sign-off `bench` and `gatesim`; `make parity-proof` |
| Router violations, antennas, DRC, LVS | none | 0, 0, DRC passed (extra rules not in the verdict; 832 Pad.fR markers inside the bond pads not counted), LVS 26 of 26 | same | sign-off |
| Placed cells | about 31,000 planned | 31,420 (sign-off), 5,371 registers, 322 clock gates | 32,605, 6,521, none | sign-off `size` |
| Die outline and utilization | 5,228,103 um2 (goal), release 1.x's outline | 4092.00 x 1277.64 um; 48.5% at the start, 50.2% placed, 55.5% routed | same die; 52%, 57.5% routed | sign-off `goals`, `make utilization` |
| Pinout | unchanged | unchanged | | doc/pinout.csv, `make views-check` |
| Mutants, coverage | 85% and 70%; 90% of lines and branches | 100% and 95%; 99.2% of lines, 98.8% of branches | 100%, 95%; 99.2%, 98.0% | sign-off `mutants`, `coverage` |

The power goal is met at the first full pass. The trial estimate of the placed design was 42.0 mW (runs/release_2_0_trial.rst), and the power of release 1.1 by unit is in runs/power_baseline.rst.

**Release 1.1** is commit 95eb2c2: release 1.0 with the latency-buffer parity check, made as a functional ECO on release 1.0's routed database (runs/eco_parity.rst, runs/release_1_1.rst). **Release 1.0** is commit 04eab2e (tag v1.0, runs/release.rst). Each is built and signed off from its own commit: check it out in a clean clone and run `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, which at 95eb2c2 builds release 1.0 and then the ECO of release 1.1, and signs off both. This checkout no longer holds the ECO files of release 1.1, which stay in that commit.

Closed: the specification and reference model, the full RTL of every unit, the self-checking testbench with its twelve runs, mutants and coverage in CI, the constraints for both modes, the flow from synthesis to a sealed and filled GDS with scan, clock gates, clock trees, shift-mode hold repair and an ECO stage, flow timing that agrees with sign-off in every mode and corner, the whole sign-off of release 2.0 with the project's own checks, clock gating with its proofs (`make proofs`: the triplicated register, the per-BC deskew lane against release 1.1's lane, and the parity count) and the netlist check of the triplicated registers, the trial and the routed run with their power by unit (runs/release_2_0_trial.rst, runs/release_2_0.rst), the hand-off views with their read-back (`make views views-check`) and the integration notes (doc/integration.rst).

Open (tb/pending is absent, since nothing fails):

- The gated core_clk registers come about 0.15 ns after the ungated ones on average, so the core_clk skew grew from 0.165 to 0.487 ns at the slow corner (limit 0.6), and the hold buffers from 0.21% to 1.07% of cell area. The gates are not yet fed from higher in the tree to win that back (runs/release_2_0.rst).
- The trial power estimate runs the workload through sign-off's power check on the unrouted database, which writes the toggle rates and then stops before extraction; `make trial-power` takes the rates from there.
- After a BC phase slip (a reload of the phase counter in phase 0 or 2, flagged in `STATUS`), the per-BC deskew lines cannot hold release 1.1's hits 2 cycles apart, so the deskewed hits differ from release 1.1's until the lines have flushed. The lane proof excludes that fault state (specification, section Clock gating).
- The lane proof copies the per-link read history and gate hookup of `ptt_deskew` into its wrapper rather than proving them; the bench covers them with random delays of 0 to 36.
- The triplicated-register proof represents an upset by a free starting state with two copies agreeing, not by a flip at an arbitrary step; a single shared gate opened by a write or `corrected` would pass the proof, and only `make tmr-check` catches it.
- One control-draw mutant survives, as in releases 1.0 and 1.1: it asserts the read enable of latency-buffer SRAM 2 during every write, which the kit's SRAM allows and which is invisible at every port. The bench is locked for this release, so no test was added.
- The kit's extra DRC rules are not part of the verdict, as for any release of over 10,000 cells; a run with them on release 1.0 did not finish in 3 h 49 min (runs/release.rst).
- The LEF abstract obstructs every layer below TopMetal2; the timing models of the `func` mode have no arc from `core_clk` to the forwarded clocks; the flow's own `final:` lines read the forwarded-clock outputs about 2 ns short (`make flow-timing` and `make ddr-margin` are the flow's figures); and synthesis still merges the address and control registers of the latency-buffer and derandomizer macros. These stand as in release 1.x (doc/integration.rst, runs/worst_paths.rst).

The locked limits bound the size at 62,000 cells, twice the planned 31,000 placed cells, because synthesis settings alone move the count by half (the limits' own reason).

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/ptt_chip.toml --only lock,design,bench,coverage,mutants`, the proofs and their bad-input cases (`make proofs proofs-bad`), the flow from synthesis through placement (failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the floorplan and scan check and its bad-input case, `signoff run --early` on the placed database, the checks of the triplicated registers and of the SRAM control registers on the synthesized netlist, and the spare-cell check on the placed database, each with its bad-input cases.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | Flow stages; each saves its database under `build/flow` (or `BUILD=...`) and reruns only when its inputs' content changes. Synthesis inserts the clock gates (flow/synth.tcl) |
| `make cts`, `make route`, `make final` | Later stages of the flow; the clock-tree stage splits large clock gates, builds the tree and ends with a shift-mode hold repair |
| `make eco`, `make gds` | ECO on the routed database (shift-mode hold, then functional slew, capacitance, setup and hold), its final report and GDS, then the seal ring and fill |
| `make signoff` | Every stage to the sealed GDS, `signoff run signoff/ptt_chip.toml`, the own checks and the power breakdown; fails when any of them fails (`SIGNOFF_FLAGS=--release` applies the release bars) |
| `make proofs`, `make proofs-bad` | The proofs of the triplicated register (`tmr-proof`), the per-BC deskew lane against release 1.1's (`lane-proof`) and the parity count (`parity-proof`), and each failing on a bad variant |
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
