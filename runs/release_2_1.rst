Release 2.1: margin recovery and spare cells
============================================

Release 2.1 is built again from synthesis in release 2.0's pad ring, outline, macro row and power grid. It has the rebuilt gate branch of the ``core_clk`` tree with a buffer stage ahead of the free rising-edge registers, a set of control registers for each SRAM macro, the L1 read address formed ahead of the start decision and 45 spare-cell clusters (implementation plan, section Margin recovery and spare cells). The staged build (``build/flow23``) ran ``make gds NUM_CORES=8`` with the code of commit b112466. ``signoff run signoff/ptt_chip.toml --record`` on commit 970f888's tree gave SIGNOFF PASS with 29 checks passed, and every own check and the power breakdown passed. Both goals are met, with +0.350 ns of setup slack at the slow corner against +0.25 ns and 41.64 mW against 42.5 mW. The insertion and ``bc_clk`` targets are met, and the skew and hold-buffer targets are missed (``tb/pending``). The figures in this record come from the staged build, and the release run's are compared with them in section Release run.

Runs
----

The chip was routed twice from the same placement, which holds the spare clusters. Both runs ran ``make gds NUM_CORES=8``.

Run 1 (``build/flow22``) had the gate branch rebuilt as a fanout-8 tree, and its free rising-edge registers were not delayed. Its first attempt, with the gates fed from branch buffers, reached a skew of 0.520 ns at the tree and was stopped during routing. The tree stage then ran again with the rebuilt branch. The tree's estimate gave a rising-edge skew of 0.409 ns, but on the extracted chip before the ECO the skew was 0.693 ns, over the 0.6 ns limit:

.. code-block:: text

   final: clock core_clk  slow  4612 sinks, insertion 1.485 to 2.179 ns, mean 1.877, skew 0.693 ns, registers 4606 at 1.485 to 2.179, macros 6 at 1.612 to 1.698, inverted 274 at 2.918 to 3.138

The free rising-edge registers arrived at 1.485 to 1.732 ns (mean 1.647 ns) and the gated ones at 1.801 to 2.179 ns (mean 1.957 ns). On the extracted chip the free tree ran about 0.2 ns faster than its estimate at the tree, and the gated branches only 0.02 ns faster. The earliest sinks were ``scan_lockup_0_2/GATE_N`` and the deskew ``deskewed`` registers, which hang directly on level-5 nets (1.485 to 1.51 ns), and tower registers on leaves at 1.56 ns. After the ECO the ``func`` setup slack at the slow corner was +0.109 ns, under the +0.25 ns goal, and the test sign-off failed (section Sign-off).

Run 2 (``build/flow23``, commit b112466) is run 1 with a ``sg13g2_buf_4`` ahead of the free rising-edge registers of every net, 211 buffers in all. Its tree stage ran again from run 1's placement. ``make gds`` took 93 min 43 s (``build/flow23_gds.time``), while run 1's ECO and test sign-off ran beside it.

.. list-table:: The two routed runs, ``core_clk`` at the slow corner
   :header-rows: 1

   * - Item
     - Run 1 (``build/flow22``)
     - Run 2 (``build/flow23``)
   * - Delay stage ahead of the free rising-edge registers
     - none
     - 211 ``sg13g2_buf_4``
   * - Rising-edge skew at the tree, flow's estimate (ns)
     - 0.409
     - 0.406 (1.718 to 2.125)
   * - Falling-edge registers at the tree (ns)
     - 3.046 to 3.408
     - 3.036 to 3.292
   * - Setup WNS at the tree (ns)
     - +0.183
     - +0.300
   * - Hold buffers at the tree, ``func`` and shift-mode repair
     - 162 and 489
     - 223 and 424
   * - Rising-edge registers, extracted, before the ECO (ns)
     - 1.485 to 2.179, skew 0.693
     - 1.650 to 2.192, skew 0.542
   * - Falling-edge registers, extracted, before the ECO (ns)
     - 2.918 to 3.138
     - 2.945 to 3.145
   * - Setup WNS before the ECO (ns)
     - +0.134
     - +0.221
   * - ECO, shift and ``func`` sessions
     - 80 and 20 cells, 160 and 40 nets
     - 75 and 15 cells, 150 and 30 nets
   * - Rising-edge skew after the ECO (ns)
     - 0.689
     - 0.546
   * - ``func`` setup at slow, hold at fast, after the ECO (ns)
     - +0.109, +0.050
     - +0.350, +0.050
   * - Sign-off
     - test run, SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 29 passed, record written

The figures at the tree are the ``cts_repaired`` lines of each run's ``4_1_cts.log`` and the shift-mode repair's ``4_2_shift_hold.log``. Those of the extracted chip are the flow's ``final:`` lines in ``build/flow22_gds.log`` and ``build/flow23_gds.log``, with the timing after the ECO from ``make flow-timing``. On run 2 the ECO's ``func`` session delayed the ten DDR data bits as before, repaired one endpoint under the 0.3 ns margin and inserted one hold buffer. The flow's final report of run 2 reads:

.. code-block:: text

   final: clock core_clk  slow  4612 sinks, insertion 1.649 to 2.196 ns, mean 1.925, skew 0.546 ns, registers 4606 at 1.649 to 2.196, macros 6 at 1.688 to 1.878, inverted 274 at 2.942 to 3.145
   final: clock core_clk  setup WNS  0.350 ns TNS     0.000 ns (0 failing), hold worst  0.196 ns slow,  0.050 ns fast
   final: SRAM inputs setup worst 0.599 ns slow, at u_core.u_lbuf.g_memory[0].u_sram.u_macro/A_WEN
   final: 367 clock gates, 3505 gated registers
   final: clock gate enables setup worst 0.869 ns slow, at clock_gate_split_9/GATE
   final: clock gate enables hold worst 0.281 ns fast, at u_core.u_deskew.g_pad[42].u_setting.u_gate_b.u_gate/GATE
   flow_timing: func slow setup +0.3501 tns 0.0000 hold +0.1957 with_asynchronous +0.3501 +0.1957

The delay stage moved the extracted rising-edge skew from 0.693 to 0.546 ns. It is still 0.140 ns above the tree's estimate of 0.406 ns.

Sign-off
--------

Sign-off ran as ``signoff run signoff/ptt_chip.toml -D build=build/flow23 --record --out build/signoff23 -j 14`` on commit 970f888's tree just before that commit (``build/signoff23.log``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 108 s
   PASS  crossings    6 of 6 items passed, 58 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  power        8 of 8 items passed, 650 s
   PASS  mutants      2 of 2 items passed, 723 s
   PASS  ir           2 of 2 items passed, 757 s
   PASS  lvs          26 of 26 items passed, 1255 s
   PASS  drc          3 of 3 items passed, 1443 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ptt_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold ``power_mw`` at 41.639 mW (at most 42.5) and the setup slack of the ``func`` mode at the slow corner at +0.35015 ns (at least +0.25). The record check does not apply, because ``--record`` wrote release 2.1's figures to ``runs/signoff.csv``. DRC passed without the kit's extra rules, and its 832 Pad.fR markers inside the bond pads are not counted, as in release 2.0. The mutants reached 100% and 95% (mutant 98 survives, as before), and coverage 99.19% of lines and 98.86% of branches.

The test sign-off of run 1 (``signoff run`` on ``build/flow22`` with ``--out build/signoff22``, without ``--record``) failed the setup goal. It also failed the record check, which still held release 2.0's figures (``build/signoff22.log``):

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail setup_slack_func_slow_1p08V_125C_ns: 0.10867 (at least 0.25)
   FAIL  record       14 of 18 items passed, 0 s
           fail cell_area_um2: 6.7089e+05, recorded as 6.4456e+05 (within 1.29e+04)
           fail excepted_endpoints: 330, recorded as 332 (within 0.02)
           fail power_mw: 40.545, recorded as 41.441 (within 0.829)
           fail wire_length_um: 2.7627e+06, recorded as 2.6581e+06 (within 5.32e+04)
   SIGNOFF FAIL ptt_chip (not signed off): 28 passed; failed: goals, record; not applicable: frozen, rebuilt, levels, faults

Every other check of run 1 passed with the spare cells in place, among them structure, crossings, equivalence (6 of 6), constraints, clocks, electrical, slack, DRC, LVS, gate simulation, RTL and power.

Release targets
---------------

The goals and targets are those of the implementation plan (section Margin recovery and spare cells). Release 2.0's figures are from its release run.

.. list-table:: Goals and targets of release 2.1, staged build
   :header-rows: 1

   * - Figure
     - Goal or target
     - Release 2.0
     - Release 2.1
     - Result
     - Run
   * - Setup slack, ``func``, slow corner (ns)
     - at least +0.25 (goal)
     - +0.115
     - +0.350
     - met
     - sign-off ``goals``
   * - Power, workload run, typical corner, ``func`` (mW)
     - at most 42.5 (goal)
     - 41.44
     - 41.64
     - met
     - sign-off ``goals``
   * - Rising-edge ``core_clk`` skew, slow corner (ns)
     - at most 0.25 (target), limit 0.6
     - 0.487
     - 0.546
     - missed
     - ``make clock-report``
   * - ``core_clk`` insertion, slow corner (ns)
     - at most 3.15 (target), limit 3.5
     - 3.286
     - 3.145
     - met
     - ``make clock-report``
   * - ``bc_clk`` from the rising-edge mean of ``core_clk``, slow corner (ns)
     - within 0.1 (target)
     - +0.027
     - +0.012
     - met
     - ``make clock-report``
   * - Hold buffers and delay cells, share of cell area
     - at most 0.5% (target), limit 8%
     - 1.07%
     - 1.95%
     - missed
     - ``make hold-share``

The checks print the targets beside their limits:

.. code-block:: text

   TARGET met slow core_clk: insertion 3.145 ns (target 3.15, limit 3.5)
   TARGET missed slow core_clk: rising-edge skew 0.546 ns (target 0.25, limit 0.6)
   TARGET met slow bc_clk: mean insertion +0.012 ns from core_clk's rising-edge mean (target 0.1)
   TARGET missed hold buffers and delay cells 1.95% of standard-cell area (release target 0.5%)

``tb/pending`` lists both missed targets with their causes. The kit's only scan clock gate, ``sg13g2_slgcp_1``, is weak. A gate with the two buffer levels below it takes about 0.5 ns, while the free tree crosses the 3.4 mm core in about 1.3 ns and runs about 0.2 ns faster on the extracted chip than its estimate at the tree. At the tree the 1,191 free rising-edge registers alone already spread over 0.303 ns, more than the target (run record Release 2.1 trial, section Clock tree). Of the 792 hold buffers, 424 come from the shift-mode repair at the tree, where the scan chains hop between registers of the gated and the free branches, and 223 from the functional repair at the tree. The worst hold paths in both modes are such scan hops, from ``u_tower`` into ``u_deskew`` (section Worst paths).

Before and after
----------------

Release 2.0's figures come from its run record (Release 2.0) and its recorded sign-off figures (``git show ce39ad7:runs/signoff.csv``). Release 2.1's come from the staged build's sign-off (``build/signoff23``), its own checks (``build/checks21``) and the flow's final report (``build/flow23_gds.log``).

.. list-table:: Timing at sign-off (ns)
   :header-rows: 1

   * - Mode, corner
     - WNS 2.0
     - WNS 2.1
     - TNS 2.0
     - TNS 2.1
     - Worst hold 2.0
     - Worst hold 2.1
   * - func, slow
     - +0.115
     - +0.350
     - 0
     - 0
     - +0.169
     - +0.196
   * - func, typical
     - +1.315
     - +1.250
     - 0
     - 0
     - +0.103
     - +0.099
   * - func, fast
     - +1.750
     - +1.675
     - 0
     - 0
     - +0.061
     - +0.050
   * - shift, slow
     - +9.542
     - +9.142
     - 0
     - 0
     - +0.169
     - +0.196
   * - shift, typical
     - +9.140
     - +8.879
     - 0
     - 0
     - +0.103
     - +0.099
   * - shift, fast
     - +8.915
     - +8.732
     - 0
     - 0
     - +0.050
     - +0.050

The TNS of release 2.1 comes from ``make flow-timing``, which equals sign-off's slacks within 0.000 ns in every mode and corner (``make correlation``). The worst setup path at the slow corner runs from ``u_tower.read_address[0]`` to ``u_tower.read_hold[14]``.

.. list-table:: Clock gates, flow's final report
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Clock gates
     - 322
     - 367 (322 functional, 45 spare)
   * - Gated registers
     - 3,416
     - 3,505 (3,415 functional, 90 spare flops)
   * - Worst gate enable, setup at the slow corner (ns)
     - +0.393
     - +0.869 (``clock_gate_split_9``)
   * - Worst gate enable, hold at the fast corner (ns)
     - +0.283
     - +0.281 (``u_deskew.g_pad[42]``, gate b)

Release 2.0's gate figures are from its release run, since its staged build's flow did not yet print them. The worst enable has 0.476 ns more setup slack than in release 2.0.

``make clock-report`` read the final database with its SPEF at each corner in both modes (``build/checks21/clock_report``), and every limit passed:

.. list-table:: Clock trees of release 2.1, ``func`` mode (ns)
   :header-rows: 1

   * - Clock
     - Insertion, slow
     - Skew, slow
     - Insertion, typical
     - Skew, typical
     - Insertion, fast
     - Skew, fast
   * - ``bc_clk``
     - 1.950
     - 0.016
     - 1.216
     - 0.014
     - 0.820
     - 0.012
   * - ``core_clk``, rising edge (from the earliest sink)
     - from 1.649
     - 0.546
     - from 1.051
     - 0.390
     - from 0.707
     - 0.284
   * - ``core_clk``, falling edge (from the earliest sink)
     - from 2.942
     - 0.202
     - from 2.147
     - 0.154
     - from 1.654
     - 0.133
   * - ``core_clk``, latest sink (falling edge)
     - 3.145
     -
     - 2.302
     -
     - 1.787
     -
   * - ``lnk_clk0``
     - 0.964
     - 0.017
     - 0.609
     - 0.014
     - 0.403
     - 0.013
   * - ``lnk_clk1``
     - 0.878
     - 0.024
     - 0.557
     - 0.018
     - 0.370
     - 0.014
   * - ``lnk_clk2``
     - 0.869
     - 0.011
     - 0.550
     - 0.010
     - 0.364
     - 0.009
   * - ``lnk_clk3``
     - 0.904
     - 0.010
     - 0.571
     - 0.009
     - 0.377
     - 0.010

In ``shift`` mode the skews are the same, and ``core_clk`` reaches its last sink 3.618 ns after the ``bc_clk`` pad at the slow corner. The falling-edge sinks come 1.083, 0.973 and 0.879 ns after the rising-edge ones on average at the slow, typical and fast corners. ``core_clk`` minus ``bc_clk`` in mean insertion is -0.012 ns at the slow corner, +0.032 ns at the typical and +0.023 ns at the fast one.

.. list-table:: Clock trees at the slow corner, ``func`` mode, against release 2.0 (ns)
   :header-rows: 1

   * - Clock
     - Insertion 2.0
     - Insertion 2.1
     - Skew 2.0
     - Skew 2.1
   * - ``bc_clk``
     - 1.989
     - 1.950
     - 0.053
     - 0.016
   * - ``core_clk``, rising edge
     - 2.103
     - 2.196 (flow's final report)
     - 0.487
     - 0.546
   * - ``core_clk``, falling edge
     - 3.286
     - 3.145
     - 0.214
     - 0.202
   * - ``lnk_clk0`` to ``lnk_clk3``
     - 0.978 at most
     - 0.964 at most
     - 0.020 at most
     - 0.024 at most

The rising-edge skew grew from 0.487 to 0.546 ns, and at the fast corner from 0.212 to 0.284 ns. The latest falling-edge register comes 0.141 ns earlier, which meets the insertion target by 0.005 ns.

.. list-table:: Size and supply
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Placed cells (sign-off)
     - 31,420
     - 33,091
   * - Registers (sign-off ``size``)
     - 5,371
     - 5,380, and 90 spare flops
   * - Clock gates
     - 322 (232 from synthesis, 90 copies)
     - 367, of them 45 spare gates
   * - Spare cells
     - none
     - 45 clusters of 20 cells (900 cells), largest distance to a cluster 141.3 um (limit 150)
   * - Cell area (um2)
     - 644,564
     - 671,945
   * - Utilization, placed and routed
     - 50.2% placed, 55.5% routed
     - 51.0% placed, 56.9% routed
   * - Hold buffers and delay cells
     - 1.07% (412 hold buffers, 9 delay cells)
     - 1.95% (792 hold buffers, 9 delay cells, 13,080 um2)
   * - Wire length (um)
     - 2,658,080
     - 2,766,942
   * - IR drop, VDD and VSS
     - 0.62% and 0.48%
     - 0.62% (7.45 mV) and 0.48% (5.76 mV)
   * - Scan chains (flops)
     - 1,342, 1,346, 1,333 and 1,350, with 39 lockup latches
     - 1,343, 1,348, 1,337 and 1,352, with 38 lockup latches

The cell area grew by 27,381 um2, and the hold-buffer share nearly doubled. It stays far under its 8% limit.

Worst paths
-----------

``make worst-paths SIGNOFF_OUT=build/signoff23 PATHS_WORK=build/paths_r21`` ran its four sessions on the staged build's final database (sha256 ``53d6f4f7...``) and passed, with every sign-off slack item matched (``build/paths_r21.log``). The classes of the ``func`` mode's setup paths at the slow corner, from ``build/paths_r21/worst_paths_tables.rst`` with some columns left out, are these:

====================================================================  =====  ==========  ==============  ==============  ===============  =========  =========  ================
Class                                                                 Paths  Worst (ns)  Stages (logic)  Data path (ns)  Clock to Q (ns)  Skew (ns)  CRPR (ns)  Longest net (um)
====================================================================  =====  ==========  ==============  ==============  ===============  =========  =========  ================
u_tower.read_address[*] to u_tower.read_hold[*]                       1      0.350       14-14 (9-9)     6.91            0.45             -0.208     0.050      1724
u_trg_out.u_ddr.fall_data[*] to u_trg_out.u_ddr.rise_data[*]          1      0.472       4-4 (2-2)       1.94            0.40             -1.283     0.167      421
u_tower.read_address[*] to u_deskew.group_read[*]                     1      0.489       17-17 (9-9)     6.90            0.72             -0.155     0.080      941
u_ctl.reg_write_data[*] to u_deskew.group_value[*]                    3      0.526       6-6 (4-4)       7.01            0.35             -0.224     0.050      1120
u_rdo_out.u_ddr_out.fall_data[*] to u_rdo_out.u_ddr_out.rise_data[*]  1      0.564       5-5 (2-2)       1.78            0.42             -1.362     0.166      809
u_l1.head[*] to u_l1.overflow_count[*]                                9      0.569       28-28 (20-20)   7.05            0.59             -0.212     0.109      328
scan lockup latch to the next register                                1      0.585       0-0 (0-0)       0.75            0.73             -1.312     0.000      393
u_rdo_out.byte_index[*] to u_rdo_out.holding[*]                       1      0.597       14-14 (8-8)     6.83            0.33             -0.156     0.080      486
u_lbuf falling-edge registers to macro control pins                   1      0.599       1-1 (0-0)       1.32            0.89             -1.602     0.149      781
u_derand falling-edge registers to macro control pins                 1      0.626       1-1 (0-0)       1.65            1.19             -1.353     0.163      859
====================================================================  =====  ==========  ==============  ==============  ===============  =========  =========  ================

One class now lies under +0.4 ns, against nine in release 2.0 (Worst timing paths of release 2.0). It limits the setup slack. From ``u_tower.read_address[0]`` to ``u_tower.read_hold[14]`` there are 14 stages, 9 of them logic, with a net of 1,724 um, and the capture register sees the clock 0.208 ns before the launch register. This class was not among release 2.0's 20 worst paths, which reached +0.425 ns. The DDR half-period path of ``u_trg_out`` comes next at +0.472 ns.

.. list-table:: Classes of release 2.0's record, ``func`` setup at the slow corner (ns)
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
   * - L1 read address, ``u_l1.head`` to ``u_l1.lbuf_read_address``
     - +0.115
     - +0.770 (focus group ``l1_lbuf_address``), no longer among the classes
   * - ``u_trg_out`` DDR half period
     - +0.145
     - +0.472
   * - Scan lockup latch to the next register
     - +0.257
     - +0.585
   * - ``u_lbuf`` falling-edge registers to macro control pins
     - +0.271
     - +0.599
   * - ``u_rdo_out`` DDR half period
     - +0.280
     - +0.564
   * - ``u_derand`` falling-edge registers to macro control pins
     - +0.318
     - +0.626
   * - L1 overflow count (focus group ``l1_overflow``)
     - +0.364
     - +0.569, now from ``u_l1.head``
   * - ``u_rdo_out.byte_index`` to ``u_rdo_out.holding``
     - +0.379
     - +0.597
   * - Clock gate enables (focus group ``clock_gate_enables``)
     - +0.393
     - +0.869, no longer among the classes
   * - ``u_tower.read_address`` to ``u_deskew.group_read``
     - +0.406
     - +0.489

After the two RTL changes the macros' control pins keep +0.599 ns or more, each driven by a register of its own macro, and the L1 read address keeps +0.770 ns. The 17 address registers that macros still share keep +0.983 ns or more. The worst ``func`` hold path at the fast corner has +0.050 ns, a scan hop from ``u_tower.crossing_events[153]`` to ``u_deskew.g_pad[40].u_lane.line[6]``, and 18 of the 20 worst are such scan hops.

Own checks
----------

The own checks ran on the staged build with ``BUILD=build/flow23 CHECKS=build/checks21``, each with its log in ``build/checks21_<check>.log``. All of them passed:

.. list-table:: Own checks on the staged build
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``make scan-shift``
     - PASS
     - 4 chains, data at ``scan_out`` after 1,342, 1,347, 1,336 and 1,351 cycles, 5,418 scan flops and lockup latches hold 0 and 1, every pattern intact
   * - ``make xcheck``
     - PASS
     - no unknown value on the outputs in 571 samples, 95 forwarded clock edges
   * - ``make clock-report``
     - PASS at every corner and mode
     - section Before and after
   * - ``make hold-share``
     - PASS, target missed
     - 1.95% (limit 8%, target 0.5%)
   * - ``make utilization``
     - PASS
     - 51.0% placed, 56.9% final
   * - ``make tm2-spacing``
     - PASS
     - 0 TM2.bR violations
   * - ``make correlation``
     - PASS
     - flow within 0.000 ns of sign-off in every mode and corner
   * - ``make tmr-check``
     - PASS
     - 67 registers, 543 bits, 1,629 copy flops on 201 clocks
   * - ``make macro-regs``
     - PASS
     - 6 macros, 18 own control registers, 17 shared address registers
   * - ``make spare-check``
     - PASS
     - 45 of 45 clusters complete, 900 cells, largest distance 141.3 um (limit 150)
   * - ``make ddr-margin``
     - no failure
     - table below
   * - ``make power-breakdown``
     - PASS
     - 41.639 mW in 16 units, groups within 0.000% of sign-off

.. list-table:: DDR outputs at the slow corner, ``make ddr-margin`` (ns)
   :header-rows: 1

   * - Output
     - Setup, rising edge
     - Setup, falling edge
     - Hold, rising edge
     - Hold, falling edge
   * - ``trg_d``
     - +1.128
     - +1.896
     - +2.682
     - +1.517
   * - ``rdo_d``
     - +1.821
     - +1.763
     - +1.997
     - +1.371

In release 2.0 the DDR outputs kept +1.201 ns of setup at the rising edge and +1.191 ns of hold at the falling edge. ``make views views-check BUILD=build/flow23 SIGNOFF_OUT=build/signoff23`` wrote the 16 hand-off views and read them back with 0 failures (``build/views21.log``). The pinout is unchanged at 73 pads, and the timing of the views equals sign-off's within 2.5 ps in every mode and corner:

.. code-block:: text

   PASS pinout: doc/pinout.csv: 73 pads, the same as the database's (make pinout)
   PASS timing func slow: setup +0.3503 ns, sign-off +0.3501 ns, +0.1 ps (limit 10 ps)
   views_check: PASS, 0 failures, figures in build/flow23/views/check/views_check.log

Power by group and unit
-----------------------

Sign-off's power check gave 41.64 mW for the workload run at the typical corner in ``func`` mode. ``make power-breakdown SIGNOFF_OUT=build/signoff23 POWER_OUT=build/checks21/power`` split it by unit and group. It wrote ``build/checks21/power/power.csv``, which is kept as ``runs/power_r21.csv``, and the groups agreed with sign-off's report to 0.000%.

.. list-table:: Power, workload run, typical corner, ``func`` mode (mW)
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.1
   * - Clock network
     - 18.23
     - 18.23
   * - Registers
     - 11.55
     - 11.57
   * - Logic
     - 2.16
     - 2.34
   * - SRAMs
     - 1.84
     - 1.84
   * - Pads
     - 7.66
     - 7.66
   * - Total
     - 41.44
     - 41.64

.. list-table:: Power by unit (mW), from ``make power-breakdown`` (runs/power_r20.csv, runs/power_r21.csv)
   :header-rows: 1

   * - Unit
     - Release 2.0
     - Release 2.1
     - Registers 2.0
     - Registers 2.1
   * - ``u_lbuf``
     - 6.457
     - 6.735
     - 555
     - 561
   * - ``u_deskew``
     - 7.293
     - 6.703
     - 1,751
     - 1,751
   * - ``u_tower``
     - 5.555
     - 5.636
     - 1,020
     - 1,020
   * - ``ptt_lnk_rx`` (x4, ungated)
     - 4.239
     - 4.243
     - 504
     - 504
   * - ``u_derand``
     - 2.966
     - 3.275
     - 284
     - 287
   * - ``ptt_forming`` (x2)
     - 1.911
     - 1.946
     - 180
     - 180
   * - ``ptt_lnk_fifo`` (x4)
     - 1.911
     - 1.876
     - 213
     - 213
   * - ``u_l1``
     - 1.269
     - 1.196
     - 480
     - 480
   * - ``u_ctl``
     - 0.673
     - 0.717
     - 169
     - 169
   * - ``u_rdo_out``
     - 0.554
     - 0.516
     - 176
     - 176
   * - Others, with the scan lockup latches
     - 0.432
     - 0.449
     - 39
     - 38
   * - ``u_trg_out``
     - 0.299
     - 0.305
     - 20
     - 20
   * - Spare cells
     - none
     - 0.150
     - none
     - 90
   * - ``u_clkrst``
     - 0.114
     - 0.125
     - 12
     - 12
   * - ``u_bc_phase``
     - 0.105
     - 0.104
     - 7
     - 7
   * - Pads
     - 7.664
     - 7.663
     -
     -

The total rose by 0.197 mW. The deskew unit draws 0.590 mW less, most of it in its clock network (4.597 against 3.949 mW). The latency buffer and the derandomizer draw 0.278 and 0.309 mW more, with 6 and 3 more registers for the macros' own control registers. The spare cells take 0.150 mW, 0.069 mW in the clock network and 0.081 mW as logic.

Sign-off's report on the routed chip groups the spare clock gates, whose enable is tied low, and the buffers below them as logic. At the trial the project's placed-power report grouped them as clock cells, and ``scripts/power_units.tcl`` was given a rule to do the same (run record Release 2.1 trial, section Power estimate). Commit 970f888 removed that rule, so the script follows sign-off again, and the breakdown found no instance grouped otherwise than in sign-off's ``clocks.log``.

What failed
-----------

Run 1's extracted rising-edge skew of 0.693 ns was over the 0.6 ns limit, and its setup slack of +0.109 ns after the ECO was under the +0.25 ns goal. Its test sign-off failed the goal and, against release 2.0's figures, the record. Run 2 replaced it with the ``sg13g2_buf_4`` stage. The grouping of the spare clock gates that the trial had added to the power breakdown did not match sign-off's report on the routed chip, and it was taken out again.

Not run or not checked
----------------------

DRC ran without the kit's extra rules, as for every release of over 10,000 cells. The 424 hold buffers of the shift-mode repair were not analysed by scan chain or by path class, and 145 of the 792 hold buffers were not traced to the stage that inserted them. The extracted chip's gated and free register arrivals were split only for run 1, not for run 2. Timing sees the spare flops without a clock, since their gate's enable is tied low, and the clock report leaves them out of its sink count. The worst-path sessions cover the slow and fast corners only, ``make worst-paths-bad`` was not run, and the new limiting class from ``u_tower.read_address`` to ``u_tower.read_hold`` was not examined beyond its tables. The trial's placed-power breakdown was not run again after the grouping rule was removed.

Release run
-----------

CI's floorplan check (``make ci``, ``check-floorplan``) then failed on commit 970f888:

.. code-block:: text

   FAIL 12 DDR output gates and their buffers within 250 um of their pads {u_core.u_rdo_out.u_ddr_out.g_data\[2\].u_xor}

The preplacement puts each DDR output gate and its pad driver on the row nearest its pad, about 225 um from the readout pads, and the legalizer had moved the XOR of ``rdo_d[2]`` 19 um further down. The gates and pad drivers now stay FIRM through legalization (commit 3fe3c29), and ``.ci/run`` on a clean clone of 3fe3c29 with an empty HOME passed in 16 minutes.

Because the placement changed, the staged figures could not serve as the record, and a release run cannot write one. ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record`` therefore ran in a fresh clone of commit 3fe3c29 beside the project, with an empty build folder and an empty HOME. It built the chip from synthesis to the sealed GDS, signed it off, wrote ``runs/signoff.csv``, and ran the own checks and the power breakdown, in 117 minutes (7,014 s). Commit 49564b7 adds that record and ``tb/pending`` to 3fe3c29, and ``signoff run signoff/ptt_chip.toml --release`` ran on the same build at that commit.

.. code-block:: text

   SIGNOFF PASS ptt_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   own-checks: PASS
   power_breakdown: PASS 41.775 mW in 16 units, groups within 1% of sign-off
   make signoff: passed
   signoff run signoff/ptt_chip.toml --release (commit 49564b7, same build, 22 minutes):
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table:: Release run against the staged build and release 2.0, slow corner unless noted
   :header-rows: 1

   * - Figure
     - Release run (3fe3c29)
     - Staged build (970f888)
     - Release 2.0
   * - Setup WNS, func slow / typ / fast
     - +0.367 / +1.338 / +1.716 ns
     - +0.350 / +1.250 / +1.675 ns
     - +0.115 / +1.315 / +1.750 ns
   * - Worst hold, func slow / typ / fast
     - +0.261 / +0.124 / +0.054 ns
     - +0.196 / +0.099 / +0.050 ns
     - +0.169 / +0.103 / +0.061 ns
   * - Setup WNS, shift slow / typ / fast
     - +9.151 / +8.904 / +8.763 ns
     - +9.142 / +8.879 / +8.732 ns
     - +9.542 / +9.140 / +8.915 ns
   * - Worst hold, shift slow / typ / fast
     - +0.261 / +0.124 / +0.053 ns
     - +0.196 / +0.099 / +0.050 ns
     - +0.169 / +0.103 / +0.050 ns
   * - Worst gate enable, setup slow / hold fast
     - +1.279 / +0.310 ns
     - +0.869 / +0.281 ns
     - +0.393 / +0.283 ns
   * - core_clk insertion (target 3.15 ns)
     - 3.166 ns, missed
     - 3.145 ns, met
     - 3.286 ns
   * - core_clk rising-edge skew (target 0.25 ns)
     - 0.467 ns, missed
     - 0.546 ns, missed
     - 0.487 ns
   * - core_clk falling-edge skew
     - 0.249 ns
     - 0.202 ns
     - 0.214 ns
   * - bc_clk insertion, skew, offset from core_clk's rising mean
     - 1.946 ns, 0.032 ns, +0.056 ns
     - 1.950 ns, 0.016 ns, +0.012 ns
     - 1.989 ns, 0.053 ns, +0.027 ns
   * - lnk_clk insertion and skew, worst of four
     - 1.035 ns, 0.023 ns
     - 0.964 ns, 0.024 ns
     - 0.978 ns, 0.020 ns
   * - Hold buffers and delay cells (target 0.5%)
     - 704 and 10, 1.74%, missed
     - 792 and 9, 1.95%, missed
     - 412 and 9, 1.07%
   * - Power, typical, workload
     - 41.775 mW
     - 41.639 mW
     - 41.441 mW
   * - Clock network / registers / logic / SRAMs / pads
     - 18.34 / 11.57 / 2.36 / 1.84 / 7.67 mW
     - 18.23 / 11.57 / 2.34 / 1.84 / 7.66 mW
     - 18.23 / 11.55 / 2.16 / 1.84 / 7.66 mW
   * - Placed cells, cell area, utilization placed / routed
     - 33,056, 671,346 um2, 51.0% / 56.9%
     - 33,091, 671,945 um2, 51.0% / 56.9%
     - 31,420, 644,564 um2, 50.2% / 55.5%
   * - IR drop VDD / VSS
     - 0.60% / 0.47%
     - 0.62% / 0.48%
     - 0.62% / 0.48%
   * - DDR setup at the rising edge, hold at the falling edge
     - +1.216 / +1.365 ns
     - +1.128 / +1.371 ns
     - +1.201 / +1.191 ns

The release run's power by unit is in ``runs/power_r21.csv`` (``make power-breakdown`` of that run). Its own checks passed as the staged build's did: four scan chains of 1,343, 1,348, 1,337 and 1,352 flops with 38 lockup latches, no unknown output after reset, the clock report at every corner and mode, 45 complete spare clusters with the farthest site 141.3 um from one, 18 own SRAM control registers, 67 triplicated registers on 201 gated clocks, TopMetal2 spacing, utilization and a flow-to-sign-off difference of 0.000 ns. Its hold buffers come from the tree stage (189 functional, 419 shift-mode) and the ECO. The insertion target, met by the staged build at 3.145 ns, is missed by 0.016 ns at a falling-edge register of the tower map's SRAM, and stands in ``tb/pending`` with the skew and the hold-buffer share.
