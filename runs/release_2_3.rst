Release 2.3: repairs in a new layout
====================================

Release 2.3 is built again from synthesis in release 2.1's pad ring, outline, macro row and power grid. Its RTL is release 2.2's, with the veto count in ``ptt_tower`` written into the RTL, and two repairs in ``ptt_ctl``: ``STATUS`` bits 3:0 follow the links' overflow flags, and a read that meets a pending readback is ignored before any unit acts on it. The scan stitch orders each chain segment as a snake (implementation plan, section Repairs in a new layout). One run made the chip, and it is the release run. It passed sign-off with the release bars, every own check and the power breakdown. Setup at the slow corner rose from +0.367 to +0.523 ns, the power of the workload run fell from 41.78 to 41.05 mW, and the mean scan chain hop fell from 79.0 to 23.1 um.

Release run
-----------

The chip was built in a fresh clone of commit 4e43b2c beside the project, with an empty build folder and an empty HOME. ``make gds NUM_CORES=14`` ran from synthesis to the sealed and filled GDS in 67 min. Release 2.1 was built again beside it at the lowest priority from commit bbe4f17 (``make eco NUM_CORES=14``), to measure the chains of the routed chip before the change. Its final database has the sha256 d69703ff...0e923b0 of release 2.1's release run, so the figures of release 2.1 below are those of the released chip.

The clone was then brought to commit 5b0acc5, which changes only the testbench, the reference model and the documents. ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` rebuilt no stage, since the stages are stamped by the content of their inputs, and took 20 min: SIGNOFF PASS with 30 checks passed, the record written to ``runs/signoff.csv``, ``own-checks: PASS`` and ``power_breakdown: PASS 41.047 mW in 16 units``. ``signoff run signoff/ptt_chip.toml --release -j 14`` then ran on the same build at commit c4db435, which adds the record and ``tb/pending`` (section Sign-off).

Flow
----

The flow and its settings are release 2.1's, with the stitch's sort corrected. The figures come from the flow logs of both builds.

.. list-table:: Release 2.1 (rebuilt at bbe4f17) and release 2.3, from the same flow
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.3
   * - Scan chains, flops and lockup latches
     - 1,343 / 1,348 / 1,337 / 1,352, 38 latches
     - 1,350 / 1,346 / 1,337 / 1,352, 40 latches
   * - Hold buffers at the tree, ``func`` and shift-mode repair
     - 189 and 419
     - 164 and 445
   * - Global route usage, Metal2 / Metal3 / Metal4 / Metal5 / all
     - 24.95 / 27.80 / 9.24 / 18.70 / 18.62%
     - 24.75 / 24.39 / 7.30 / 12.30 / 14.93%
   * - Detailed route, violations at the end
     - 0
     - 0
   * - ECO, shift and ``func`` sessions
     - 13 and 18 cells, 26 and 35 nets
     - 3 and 16 cells, 6 and 32 nets
   * - ``core_clk`` at the slow corner, extracted (ns)
     - 1.637 to 2.097 rising, skew 0.467, falling up to 3.166
     - 1.674 to 2.017 rising, skew 0.412, falling up to 3.085
   * - ``func`` setup at slow, hold at fast, after the ECO (ns)
     - +0.367, +0.054
     - +0.523, +0.054

The final report of release 2.3 reads:

.. code-block:: text

   final: clock core_clk  slow  4617 sinks, insertion 1.605 to 2.017 ns, mean 1.873, skew 0.412 ns, registers 4611 at 1.674 to 2.017, macros 6 at 1.605 to 1.827, inverted 274 at 2.815 to 3.085
   final: clock core_clk  setup WNS  0.523 ns TNS     0.000 ns (0 failing), hold worst  0.212 ns slow,  0.054 ns fast
   final: SRAM inputs setup worst 1.300 ns slow, at u_core.u_derand.g_memory[0].u_sram.u_macro/A_ADDR[7]
   final: clock gate enables setup worst 0.682 ns slow, at _40440_/GATE
   flow_timing: func slow setup +0.5227 tns 0.0000 hold +0.2119 with_asynchronous +0.5227 +0.2119

Scan chain order
----------------

The stitch sorted each segment by its signed height and used the 50 um column only to break ties, so consecutive flops hopped across the whole width of their band. Sorted by height first and by column last, the segment runs west to east as a snake. ``make chain-hops`` traces every chain from its scan input through the lockup latches and hold buffers and measures the Manhattan distance between the centres of consecutive flops on the routed chip:

.. list-table:: Scan chain hops on the final database
   :header-rows: 1

   * - Chain
     - Release 2.1, mean and longest (um)
     - Release 2.3, mean and longest (um)
   * - 0
     - 77.36, 1,560.8
     - 22.27, 1,978.9
   * - 1
     - 89.44, 2,346.0
     - 23.36, 1,837.7
   * - 2
     - 74.25, 1,852.0
     - 22.05, 1,175.3
   * - 3
     - 74.90, 1,929.4
     - 24.62, 1,952.3
   * - All
     - 78.99, 2,346.0, total 424,677
     - 23.08, 1,978.9, total 124,181

The longest hops are the steps between segments of different clock domains, which the snake does not order. Sign-off's wire length fell from 2.764 to 2.207 m, global route usage from 18.62 to 14.93%, and the power of the workload run from 41.78 to 41.05 mW, although the workload now carries twelve phase slips.

The hold buffers did not fall as far as the hops. The shift-mode repair at the tree inserted 445 buffers against 419, because a short hop between a gated and a free register leaves less wire delay to cover the up to 0.4 ns difference in their clock arrival. The ``func`` repairs inserted fewer, and the share fell from 1.74% (704 hold buffers and 10 delay cells) to 1.52% (612 and 9), still over the 0.5% target (``make hold-share``, ``tb/pending``).

Repairs
-------

The testbench now reads ``STATUS`` with a link's overflow flag set, after a write of 1 to bits 3:0, while the link is held in reset and after its realignment (``test=reset_link``), and after the drifting link's realignment (``test=link_align``). It sends ``MAP_DATA`` reads 33, 2 and 1 BC before a pending readback starts and then reads ``MAP_ADDR`` (``test=map``). A read is judged at BC *F* + 1, found by moving the read across the readback's start on the repaired RTL: it is ignored up to *F* = *S* - 2 and taken from *S* - 1, where the RTL before the repair took it from *S* - 3. Each fault is planted again by a patch, and sign-off's ``faults`` check passed 4 of 4 in 50 s, each fault failing the bench. The bench's first messages on the planted faults were:

.. code-block:: text

   status_overflow_sticky  link_align: MISMATCH bc 8974: readback of 0x02 is 0xf008, expected 0xf000 under mask 0xff7f
   status_overflow_sticky  ERROR bc 7152: STATUS 0xe001 while link 0 is held in reset: its overflow flag is still set
   read_ignored_late       MISMATCH bc 4829: readback of 0x1c is 0x00d8, expected 0x00d7 under mask 0xffff
   read_ignored_late       ERROR bc 4861: MAP_ADDR reads 0x00d8 after a MAP_DATA read that met a pending readback, expected 0x00d7

The other two planted faults remove the veto and let latency-buffer SRAM 2 read in its write cycles. The twelve runs take 27.7 s of simulation together.

Sign-off
--------

Sign-off with the release bars (``signoff run signoff/ptt_chip.toml --release -j 14``, commit c4db435) took 17 min:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 77 s
   PASS  slack        36 of 36 items passed, 82 s
   PASS  power        8 of 8 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 510 s
   PASS  ir           2 of 2 items passed, 511 s
   PASS  lvs          26 of 26 items passed, 700 s
   PASS  drc          3 of 3 items passed, 934 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       4 of 4 items passed, 64 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptt_chip: 31 passed; not applicable: frozen, rebuilt, levels

Release targets
---------------

.. list-table:: Targets of release 2.3 against release 2.1, both from their release runs
   :header-rows: 1

   * - Figure
     - Goal, target or limit
     - Release 2.1
     - Release 2.3
     - Run
   * - Setup slack, ``func``, slow (ns)
     - at least +0.25 (goal)
     - +0.367
     - +0.523
     - sign-off ``goals``
   * - Power, workload run, typical, ``func`` (mW)
     - at most 42.5 (goal)
     - 41.78
     - 41.05: clock 17.66, registers 11.53, logic 2.15, SRAMs 1.85, pads 7.86
     - sign-off ``goals``, ``make power-breakdown``
   * - Setup, ``func`` slow / typical / fast (ns)
     - no negative slack
     - +0.367 / +1.338 / +1.716
     - +0.523 / +1.488 / +1.787
     - sign-off ``slack``
   * - Setup, ``shift`` (ns)
     - no negative slack
     - +9.151 / +8.904 / +8.763
     - +9.578 / +9.202 / +8.985
     - sign-off ``slack``
   * - Hold, ``func`` and ``shift`` (ns)
     - no negative slack
     - +0.261 / +0.124 / +0.054 and +0.261 / +0.124 / +0.053
     - +0.212 / +0.123 / +0.054 and +0.212 / +0.123 / +0.054
     - sign-off ``slack``
   * - Static IR drop, VDD and VSS
     - at most 2.5%
     - 0.60%, 0.47%
     - 0.60% (7.25 mV), 0.49% (5.9 mV)
     - sign-off ``ir``
   * - Mutants, all and control; coverage of lines and branches
     - 85% and 70%; 90%
     - 100% and 95%; 99.2% and 98.9%
     - 100% and 100%; 99.2% and 98.9%
     - sign-off ``mutants``, ``coverage``
   * - Placed cells, cell area, wire length
     - about 31,000 planned
     - 33,056, 671,346 um2, 2.764 m
     - 32,707, 666,280 um2, 2.207 m
     - sign-off ``size``, ``record``
   * - Rising-edge ``core_clk`` skew, slow (ns)
     - at most 0.25 (target), 0.6 (limit)
     - 0.467
     - **0.412, target missed**
     - ``make clock-report``
   * - ``core_clk`` insertion, slow (ns)
     - at most 3.15 (target), 3.5 (limit)
     - 3.166
     - 3.085, met
     - ``make clock-report``
   * - ``bc_clk`` against ``core_clk``'s rising-edge mean, slow (ns)
     - within 0.1
     - +0.056
     - +0.036
     - ``make clock-report``
   * - Hold buffers and delay cells, share of cell area
     - at most 0.5% (target), 8% (limit)
     - 1.74%
     - **1.52%, target missed**
     - ``make hold-share``
   * - DDR outputs at each forwarded edge, slow (ns)
     - over 0.96 for the receiver pad
     - setup +1.216 rising, hold +1.365 falling
     - setup +1.165 rising, hold +1.409 falling
     - ``make ddr-margin``
   * - Utilization, placed and routed
     - 47 to 60%
     - 51.0%, 56.9%
     - 50.8%, 56.6%
     - ``make utilization``
   * - Scan shift
     - every chain
     - 4 chains, 38 lockup latches
     - 4 chains of 1,350, 1,346, 1,337 and 1,352 flops, 40 lockup latches, every pattern intact
     - ``make scan-shift``
   * - Spare cells
     - about 50 clusters, every site within 150 um
     - 45, 141.3 um
     - 45, 141.9 um
     - ``make spare-check``
   * - Pinout and hand-off views
     - unchanged pinout, views read back
     -
     - ``doc/pinout.csv`` written again from the final database, identical; ``views_check: PASS, 0 failures``, the views' timing within 2.7 ps of sign-off in every mode and corner, and ``make views-check-bad`` failing on a truncated LEF and a foreign SPEF
     - ``make pinout``, ``make views views-check``

Failed or not checked
---------------------

- The skew and hold-buffer targets stay missed (``tb/pending``). The insertion target, missed by release 2.1, is met.
- The kit's extra DRC rules were not run, as for every release of over 10,000 cells.
- The new tests cover the ignored read in one run and one seed, and the overflow bits on one random link in ``test=reset_link`` and on link 3 in ``test=link_align``. A write of 1 to bits 3:0 while the flag is set does not tell the two versions apart, since the old register set the bit again from the flag in the next cycle, and the fault is caught by the reads during and after the link reset. The overflow model takes two bounds from this bench, not from the specification: the highest fill that never overflows (6) and the shortest transport delay (2 BC). The overflow bit of a drifting link is not checked until it is first seen set.
- The bring-up overflow that can leave bit 0 set after ``rst_n`` does not occur in this bench, whose front end sends zeros until the BCR.
