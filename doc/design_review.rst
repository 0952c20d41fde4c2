Savonlinna-PTT design review
============================

The implementation plan was checked against the requirements before design work began, by working concrete cases through it: area and pad counts against the floorplan, timing budgets across clock boundaries and corners, the clock and power plans, and the hazards of the design itself. Every finding below was fixed in the plan before the RTL was written. Rows R1 to R11 come from that review, and rows S1 to S3 are further cases that held for the plan and were found by reading it against the specification. The fixes of R1 and R10 were completed in the RTL after the first testbench run (run record ``runs/bench_first_run.rst``).

The last column names what covers each finding. Bench runs are selected with ``+test=NAME``. "timing" and "crossings" are checks of the sign-off command, and the remaining entries are the project's own scripts. The figures of the routed chip come from the release run (``runs/release.rst``), and the results of every run are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The core BC phase counter started when the reset synchronizer released. For two of the three possible release cycles the forwarded clock edge came 0 or 2 core periods after a data change, and the FIFO read slot, latency-buffer write slot and L1A hand-off moved by a cycle, which static timing cannot see.
     - serious
     - ``ptt_bc_phase`` loads the phase counter from a ``bc_clk`` toggle sampled by ``core_clk`` over the timed 3:1 path, compares it every BC and sets ``STATUS`` bit 8 on a mismatch. Until the first ``bc_clk`` edge is seen after reset, the counter is held at 3, which no unit acts on, so nothing runs on a guessed phase. This was found by the first testbench run.
     - ``test=reset_core``, timing
   * - R2
     - Without a frame marker, word pairing started on whichever edge the reset released and half the time paired word B of one BC with word A of the next. The read start could also move by one BC between resets, and re-centring on drift slipped a link with no reset at all.
     - serious
     - The front end sends an alignment pattern after every link reset. Capture takes the word order from it and the read side its BC. The read pointer then runs free, over- and underflow are flagged and the fill level is readable.
     - ``test=link_align``, ``test=reset_link``
   * - R3
     - In shift mode a chain passes through the triplicated link-reset bits and the reset synchronizer stages. A pattern could clear a domain during shift and erase its own chain segment.
     - serious
     - In test mode every domain takes its reset straight from ``rst_n`` after each synchronizer, configured link resets are blocked, and no chain ends on the first stage of a synchronizer. The reset crossings are declared separately for each mode.
     - ``make scan-shift`` on the final netlist: all four chains (1,617 to 1,635 flops and 9 or 10 lockup latches each) pass zeros, ones, alternating and random patterns, all 6,538 flops and latches hold 0 and 1 in shift, and none of the 1,419 reset nets falls during shift; crossings (sign-off) passes in both modes
   * - R4
     - With DDR data from the ``bc_clk`` tree and the forwarded clock from the ``core_clk`` tree, about 0.3 ns of hold was left after the falling forwarded edge at the slow corner, before the 0.96 ns receiver pad difference, the 0.3 ns pin relation and cross-tree OCV.
     - serious
     - Data and forwarded clock are launched by ``core_clk`` registers in one ``ptt_ddr_out`` cluster under the same last clock buffer. The plan carries the budget per edge and estimates about 1.2 ns of hold left.
     - ``test=workload`` (data changes against the forwarded edges); timing of the routed chip at every corner (sign-off, and ``make ddr-margin`` per edge): hold at the falling edge at least 1.157 ns and setup at the rising edge at least 1.213 ns at the slow corner; ``make clock-report``: insertion at the slow corner 1.697 ns for ``bc_clk`` and 3.114 ns for the falling-edge ``core_clk`` registers against 3.5 ns, skew 0.010 ns and 0.183 ns against 0.6 ns, and ``core_clk`` minus ``bc_clk`` mean insertion +0.004 ns at the fast corner
   * - R5
     - A 5-bit delay setting reaches only 31 taps, so at 36 taps some could never be selected and at 24 taps a write of 25 to 31 chose a tap that does not exist. At about 96 cells a tap the accepted range moves the count by only about 2,300 cells, less than the synthesis recipe alone can.
     - serious
     - The setting is clog2(``DESKEW_TAPS`` + 1) bits wide and clamps out-of-range writes. The recipe is fixed before cells are counted, and if 36 taps still fall short of 31,000 placed cells the planned size is corrected with the measured figure. This is not a relaxation, because the requirements give the count as an estimate.
     - ``test=config``, the tap rule at the first synthesis
   * - R6
     - The core read multiplexer took FIFO entries straight from ``lnk_clk`` storage flops, which were untimed once the link clocks were declared asynchronous. The synchronized pointer can show a new entry about one core period after the write.
     - minor
     - The entries are a qualified crossing with a ``set_max_delay`` bound below one core period and a written reason.
     - crossings, timing
   * - R7
     - The 256x64 macro needs 1.05 to 1.11 ns of ``A_DIN`` hold at the slow corner with a real clock slew, which would take about 300 delay cells on rising-edge launches.
     - minor
     - The budget is 1.1 ns, and every macro input is launched from a falling-edge register in its wrapper.
     - ``make hold-share`` on the routed chip: 77 hold buffers and 10 delay cells, 0.21% of the standard-cell area against 8%; the worst hold at any SRAM input is +4.703 ns at the slow corner and +4.749 ns at the fast corner (final report of the flow)
   * - R8
     - 3,056 um of macros and a 120 um channel with 40 um halos on every side need about 3,496 um against about 3,407 um of core.
     - minor
     - Halos of 40 um on the pin side and 20 um on the other sides.
     - ``scripts/check_floorplan.tcl`` in CI
   * - R9
     - The registers named in the plan come to about 3,200 flops, 205,000 um\ :sup:`2` as scan flops, which left only 6.1 um\ :sup:`2` a cell for the rest of the planned area.
     - minor
     - The estimate is about 455,000 um\ :sup:`2` of cells, a core about 515 um high and a die about 1.2 mm high, all recomputed from the first synthesis.
     - The die outline derived from the synthesized area (implementation plan, section Pad ring and floorplan)
   * - R10
     - After a link reset the deskew lines still held up to ``DESKEW_TAPS`` core cycles of hits and could form candidates from a link that delivered no hits.
     - minor
     - The link's lanes are masked at the deskew output while it is in reset and until they have flushed. The mask also gates the output register of each deskew lane, which the first testbench run found missing.
     - ``test=reset_link``
   * - R11
     - A tower mapped to band 0xFF was sent as no candidate, and the random map contents at power-up gave random candidates if towers were enabled before the map was loaded.
     - minor
     - A valid bit in map bit 12, and ``TOWER_EN`` resets to all disabled.
     - ``test=map``
   * - S1
     - A marker that arrived just before or just after the edge of a read slot could make the link latency differ by one BC between two alignments.
     - serious
     - The front end sends the marker in a BC whose BCID is a multiple of 16, and the read side reads it in the BC whose BCID matches ``RD_BCID`` modulo 16 (specification, section Hit links).
     - ``test=link_align``
   * - S2
     - The coincidence window was undefined when the deskewed hits of one track straddle a BC boundary, so the track could fire in two BCs or in none.
     - serious
     - A sliding window of three thirds that starts at the earliest consistent hit, with no refire in the two following thirds and one result in the BC of its first third. Towers follow the same rule, and the wait is part of the latency schedule.
     - ``test=forming``, ``test=latency_min``, ``test=latency_max``
   * - S3
     - An L1 accept that waited in the queue could read latency-buffer entries that had already been overwritten.
     - minor
     - An event more than 500 BC old, or reaching before the reset, is sent as one flagged word that keeps its L1ID and is counted in ``L1_OVERFLOW``.
     - ``test=l1_full``

Release 1.1: latency-buffer parity check
----------------------------------------

The parity check of release 1.1 (implementation plan, section Parity check as an ECO) was read against the specification, the released RTL and the worst-path record before it was built. Window timing, write-through, stale events, the wrap of the buffer, the bit mapping to derandomizer SRAM 1 and the readback of 0x0A held. The four findings below were fixed before the patch was written. The targets they name (the patched configuration, ``make parity-timing``) belong to commit 95eb2c2; in release 2.0 the parity proof and the locked bench's injection runs still cover E1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - An injection run would have been a thirteenth bench run, and it would have changed stored words through a reference into the SRAM model, which the bench's rules forbid and the flattened names of the netlists break. Saturation needs 65,535 counted entries, some 130 times the workload run.
     - serious
     - A project model of the 512x32 macro (``tb/ptt_sram_512x32.v`` in the patched bench), listed only in the release 1.1 sign-off configuration, inverts chosen stored bits when a run names them with ``+lbuf_flip``. The cases are folded into the ``config``, ``l1_full`` and ``workload`` runs. Saturation and the clear are proved on ``ptt_lbuf_parity`` alone.
     - ``test=config``, ``test=l1_full`` and ``test=workload`` of the release 1.1 bench with the injecting model, on the RTL and on both netlists (sign-off ``bench`` and ``gatesim`` of ``signoff/ptt_chip_parity.toml``); ``make parity-proof`` for saturation and the clear, and ``make parity-proof-bad`` showing the proof failing on a count that wraps and on a clear that drops its cycle's error
   * - E2
     - A count fed by the flags in the cycle they are formed would have carried the XOR trees and the 1.5 mm run as well as its own increment, 6.1 to 7.1 ns of the 7.8 ns at the slow corner.
     - minor
     - The count takes the registered flags in the ``derand_write`` cycle.
     - ``make parity-timing`` on the signed-off chip of release 1.1: worst setup into the count +0.397 ns and into ``derand_write_word[106:104]`` +1.976 ns at the slow corner (``runs/eco_parity.rst``)
   * - E3
     - Bits 106:104 loaded under ``tag_valid[2]`` would have added loads to the enable tree of the chip's worst path (+0.096 ns), whose nets are at the fanout limit.
     - minor
     - Bits 106:104 load every cycle with ``copy_stale ? 0 : flags``, and the derandomizer samples them only in the ``derand_write`` cycle. The patched RTL is written the same way.
     - Equivalence of release 1.1 with the fresh synthesis of the patched RTL (sign-off ``equiv``). No new cell loads the enable tree. Its path into ``derand_write_word[61]`` stays the worst, at +0.085 ns against +0.096 ns, having lost 11 ps to the coupling of rerouted wires beside it (``runs/eco_parity.rst``)
   * - E4
     - With ``L1_LATENCY`` = 4 in the first 512 BC after power-up, the last entry of a four-entry window is read before it is written, and about half of its words are flagged.
     - minor
     - The specification defines the flags and the count for the specified range of 10 to 480 (specification, section Parity check).
     - The specification's statement; every bench run keeps ``L1_LATENCY`` within its range

Release 2.0: clock gating
-------------------------

The findings below concern the clock gating of release 2.0 (implementation plan, section Clock gating for power). The proofs run with SymbiYosys on the unit alone, with the clock gate as a model of the ``sg13g2_slgcp_1`` latch rather than as an enable. Each ``-bad`` target shows its proof or check failing on a broken variant.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A copy gate of ``ptt_cfg_tmr`` opened by writes only would leave a copy changed by an upset wrong until the next write. ``corrected`` would stay high, ``SEU_COUNT`` would count every cycle of it, and a second upset in another copy of the same bit would change the value.
     - serious
     - Each copy's gate opens on a write or where the copy differs from the vote in any bit of the word, and the copy then loads the voted value.
     - ``make tmr-proof`` at 1, 7 and 16 bits: without an upset ``value`` follows writes like one register with the same reset, ``corrected`` is high exactly when a copy is wrong, and after the next clock edge all three copies agree, for any bits of one copy flipped in either clock phase. ``make tmr-proof-bad`` fails on the enable without the disagreement term
   * - G2
     - With one gate for the three copies, an upset in a copy that the gate's enable does not see is never restored. The copies also share their data input, so on one clock net synthesis may merge them into one flop.
     - serious
     - Every copy has its own kept ``ptt_icg``, so the three copies sit on three clock nets.
     - ``make tmr-proof-bad`` fails on one shared gate. ``make tmr-check`` on the synthesized netlist finds three flops a bit on three different clock nets for every one of the 67 triplicated registers (1,629 copy flops), and ``make tmr-check-bad`` fails on merged copies and on copies sharing one gate
   * - G3
     - A deskew line that shifts once per BC delays hits by whole BCs, so a delay that is not a multiple of 3 also needs the age of the newest entry. Taking the wrong entry or the wrong age moves a hit by a core cycle or a BC, which no timing check sees.
     - serious
     - Delay 3\ *n* + *a* shows entry *n* only when the newest entry is *a* cycles old, from a 2-flop read history per link. Release 1.1's lane is kept as the reference.
     - ``make lane-proof``: k-induction at 36 and 31 taps, plus a cover run, that the lane's output equals release 1.1's lane in every cycle, for every delay code changing in any cycle (unused codes included), both masks and any asynchronous reset, with the phase and ``word_valid`` built as ``ptt_bc_phase`` and ``ptt_lnk_fifo`` build them, including the unlocked phase 3 and in-step reloads. ``make lane-proof-bad`` fails on a lane that shows each entry one cycle late and on one that picks the next entry
   * - G4
     - After a BC phase slip (a reload of the phase counter in phase 0 or 2) hits can come 2 cycles apart. Twelve entries of one BC cannot hold release 1.1's 36 cycles of them, so the lane output differs from release 1.1's until the line has flushed.
     - minor
     - None. A phase slip is a clock fault that sets ``STATUS`` bit 8, and the specification states the difference (section Clock gating).
     - ``make lane-proof`` excludes this fault state and proves equality in every other state, and ``make lane-proof-bad`` shows that it catches a lane one cycle late
   * - G5
     - A gate on a link clock, with its buffer, would add about 0.6 ns to a link clock tree of about 0.87 ns, against the 0.5 ns link skew limit and the hold of the capture registers.
     - minor
     - The link domains stay ungated. Synthesis gates only banks on the ``core_clk`` root, and no kept gate lies in a link domain.
     - Trial and routed clock reports per link clock (``make clock-report``, own check): insertion at the slow corner 0.869 to 1.180 ns on the trial tree and 0.855 to 0.978 ns routed, with 0.027 ns of skew at most, against 2.0 ns

Release 2.1: margin recovery and spare cells
--------------------------------------------

The findings below concern the balanced clock tree, the setup margin and the spare cells of release 2.1 (implementation plan, section Margin recovery and spare cells). The last column names the checks and runs that cover each finding. Their results are in the run records Release 2.1 trial and Release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - Balancing the gates takes back setup that release 2.0's record counts as slack. In release 2.0 the gated registers and their gates see the clock about 0.15 ns late, and the paths into them and the gate enables count that delay as setup slack. Moved up the tree, they lose it, so release 2.0's worst paths understate what limits release 2.1.
     - serious
     - After the first repair, a gate whose enable is left with less than 0.3 ns of setup slack at the tree gets its clock back a buffer later (``GATE_FEED_MARGIN``). None needed it in the routed run. The flow repairs setup to 0.4 ns at the clock tree and global routing and to 0.3 ns in the ECO. The RTL changes go at the causes that the worst paths show: a set of control registers for each latency-buffer and derandomizer macro, and the L1 read address formed ahead of the start decision.
     - The worst-path record of release 2.0 and the trial worst-path record after balancing (``make worst-paths``, ``make trial-paths``), and the flow's clock gate enable report (``report_clock_gates``) after the clock-tree repair and in the final report. Each RTL change cites the trial record
   * - M2
     - Spare flops with tied-low clocks are unclocked registers. Timing would report them without a clock, and a metal-only change would have no clock at hand for a new register.
     - serious
     - The flops of each cluster hang on a spare clock gate fed from the ``core_clk`` tree, with its enable and test enable tied low. A change re-ties the enable. Timing still sees the spare flops without a clock, because the gate's enable is a constant, and ``make clock-report`` leaves their clock pins out of its count for that reason.
     - Sign-off's ``constrained`` and ``clocks`` checks, and ``make clock-report`` and ``make spare-check`` on the trial and routed databases. The sign-off result is in the run record Release 2.1
   * - M3
     - The power target counted a saving that does not exist. Nothing in release 2.1 saves power, and the control-register copies, the spare cells and the rebuilt gate branch of the tree each add a little.
     - serious
     - The goal is at most 42.5 mW against release 2.0's 41.44 mW, with no saving claimed. Control registers are split only where the worst-path record shows them limiting (9 flops, not the 35 of every shared macro input register), and the spare flops sit behind closed gates.
     - ``make trial-power`` on the trial tree, and sign-off's ``power`` and ``goals`` checks
   * - M4
     - The tree builder's own balancing cannot reach 0.25 ns. It hangs each gate's tree below the gate, which left the gated registers about 0.15 ns late and 0.487 ns of rising-edge skew in release 2.0, and it balances the free registers against the deeper gate branches with buffers of a single load.
     - minor
     - The gate branch is built again after the tree, three levels of buffers with at most 8 loads each, so that no later split adds a buffer ahead of the registers, and every free rising-edge register gets one buffer stage, since the extracted free tree runs about 0.2 ns faster than its estimate. The falling-edge insertion is measured after each change. The 0.25 ns target is still missed (0.467 ns in the release run) and stands in ``tb/pending``.
     - ``make clock-report`` at every corner on the trial tree and on the routed chip, with its ``TARGET`` lines

Release 2.2: candidate veto after a BC phase error
---------------------------------------------------

The findings below concern the candidate veto of release 2.2 and its metal-only change (specification, section Candidate veto after a BC phase error). The last column names the tests and runs that cover each finding. Their results are in the run record Release 2.2. The targets named here run at commit bbe4f17. Release 2.3 builds the veto from synthesis and scans its count, so V4 to V7 do not apply to it, and its slip runs and the planted fault ``no_veto`` of sign-off's ``faults`` check cover V1 to V3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - A count whose gates open on the phase-0 decode is never loaded. After a late slip the flag is high only in the cycle after the reload, in which the phase is 2, and the same holds for an early slip, so a gate opened two cycles later misses it.
     - serious
     - The count's cluster gates open on the existing phase-2 decode, which is high in exactly the flag cycle, and the patched RTL loads and counts under the same enable.
     - The testbench runs with early and late slips, each checked at the first vetoed BC, on the RTL and both netlists (sign-off ``bench`` and ``gatesim``). Sign-off ``equiv`` proves the gate enable against the RTL's load condition
   * - V2
     - Candidates already past the tower candidate are not vetoed, and the slip itself repeats or drops one. After an early slip the DDR output loads its held word a second time, and the latency buffer writes one candidate into two entries, or drops one after a late slip. A count loaded by the flag reaches the candidate two cycles later.
     - serious
     - The window starts at the first candidate load after the flag. The words already past it keep release 2.1's behaviour, which the specification states and the model reproduces.
     - The testbench compares every candidate around each slip with the model, the repeated and dropped words included, and ``make veto-bench-bad`` fails on a model without the veto
   * - V3
     - A slip changes much more than the candidates. After a late slip the BCID and the latency-buffer write address step twice in one BC, one downlink nibble is taken twice, and the forwarded clocks have one long BC, so a testbench that expects release 1.1's behaviour fails whatever the veto does.
     - serious
     - The specification states what each output does after a slip and for how long. The model follows it, and the testbench holds each other check off only for its stated interval. The slips go into existing runs, since sign-off allows twelve.
     - The runs with slips pass on the RTL and the netlists, and fail on a model without the veto (``make veto-bench-bad``)
   * - V4
     - Rerouting can take away hold that a metal-only change cannot repair. The detailed router also moves neighbouring nets and clock trunks, and release 2.1 has only +0.053 ns of hold at the fast corner.
     - serious
     - The changed nets are routed in a scratch session in which every other net is held as special wiring, patches included, and only their wiring is spliced into the patched database (``flow/eco_veto_route.tcl``, ``scripts/veto_splice.py``). Where a first pass leaves violations against a held neighbour, a second pass releases that neighbour. Hold is repaired only with spare cells, antennas only by a change of layer.
     - Sign-off's ``frozen`` figures and ``slack`` at every corner, ``antenna`` and ``routing``, and ``make veto-nets``, which lists every rerouted net against the touched ones
   * - V5
     - The spare flops' clock arrival is unknown, because timing sees them unclocked while their gate's enable is tied low.
     - minor
     - The arrival is read on a scratch copy of release 2.1's database with the candidate gates opened, before the clusters are chosen (``scripts/veto_readings.tcl``).
     - ``make clock-report`` on the patched chip, which counts the clocked spare flops
   * - V6
     - The limiting class was named wrongly, and a veto on a net that selects no candidate would leave latency-buffer word 2 at the winner or change ``MAP_DATA`` readback.
     - minor
     - The veto goes only on the ``D`` inputs of the eight ``cand_tower`` registers, and the slack at each insertion point is read from release 2.1's database first.
     - The readings and the worst paths through the new logic in each mode and corner (``make veto-paths``) in the run record
   * - V7
     - The count is not scanned, so in scan capture its value is unknown and would reach the candidate through the veto gates.
     - minor
     - One spare gate holds the veto off while ``test_mode`` is high, so only the count itself is untested by scan.
     - The specification lists the count as untested by scan, and sign-off ``equiv`` compares the chip with ``test_mode`` held at 0

Release 2.3: repairs of the RTL and the scan stitch
----------------------------------------------------

The findings below hold for releases 2.1 and 2.2 and are repaired in release 2.3 (implementation plan, section Repairs in a new layout). Each RTL fault is planted again by a patch in ``tests/cases`` and must fail the testbench in sign-off's ``faults`` check. Their results are in the run record Release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A link reset does not clear the link's overflow bit in ``STATUS``, and a write of 1 clears it. The core-domain register held the synchronized flag until a write, so the overflow that the bring-up can cause before the BCR stayed set for good, and a later overflow of that link, which moves its hits one BC against the other links, was never seen.
     - serious
     - Bits 3:0 load the synchronized flags in every cycle and are left out of the write-1 clear, which covers bits 9:4 only.
     - The testbench overflows a link's FIFO and reads ``STATUS`` before, during and after the link's reset, and writes 1 to bits 3:0. Sign-off ``faults``: ``status_overflow_sticky``
   * - P2
     - A ``MAP_DATA`` read that is ignored still steps ``MAP_ADDR``. Every good read packet raised ``reg_read``, and only the readout dropped the request two BC later, after ``ptt_tower`` had read the map and stepped the address. A host that resends the missing read gets the next word.
     - serious
     - The read is taken or ignored once, at the end of its packet, with ``readback_busy``, so no unit acts on an ignored read. The point at which a read meets a pending readback moves two BC earlier, as the specification states (section Readout).
     - The testbench sends a ``MAP_DATA`` read while a readback waits behind an event, then reads ``MAP_ADDR``. Sign-off ``faults``: ``read_ignored_late``
   * - P3
     - The scan stitch did not order a segment as a snake. The sort took the signed height as its outer key and the column only for ties, so consecutive flops hopped across the whole width of their band, which cost wire, shift power and shift-mode hold buffers. The chains still shifted correctly.
     - minor
     - The segment is sorted by height first and by column last, which gives the west-to-east snake over 50 um columns.
     - ``make snake-order`` on the column example and random sets (``make snake-order-bad`` fails on the old sort), and ``make chain-hops`` on the routed chips of release 2.1 and 2.3 in the run record
