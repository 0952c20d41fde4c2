Release 2.1 trial: netlist, spare cells and balanced clock tree
===============================================================

Release 2.1's chosen tree is the rebuilt gate branch with a buffer stage ahead of the free rising-edge registers of ``core_clk``. In the flow's estimate at the tree (``build/flow23``) it brings the rising-edge skew at the slow corner from 0.489 ns on release 2.0's tree to 0.406 ns, and it gives ``core_clk`` +0.300 ns of setup slack after repair. The own checks, the worst paths and the power estimate were taken on the trial database of the rebuilt branch alone (``build/flow22``) and were not repeated on the chosen tree before routing. On that database every limit of the clock report passed, the skew of 0.504 ns and the insertion of 3.438 ns missed their targets, the worst-path sessions found one path into a link FIFO register at -0.250 ns, and the power estimate was 41.10 mW against the 42.5 mW goal. The chip was routed with both trees, and the routed figures decide (run record Release 2.1).

The trial takes release 2.1's netlist through placement and the clock tree and judges it at the clock tree, before routing. The netlist has 5,380 registers, a set of control registers for each SRAM macro and the L1 queue's read address formed ahead of the start decision (implementation plan, section Margin recovery and spare cells). The placement holds the 45 spare-cell clusters, and the clock tree has the gate branch rebuilt by ``flow/cts_gate_feed.tcl``. The trial run was ``make cts`` with ``BUILD=build/flow22``, and its shift-mode hold repair is logged in ``4_2_shift_hold.log``. Its database ``4_cts.odb``, with the rebuilt branch alone (attempt 8 below), was copied to ``build/trial21_4_cts.odb`` (sha256 ``ccfcfcd0923587846b209fd8c2b3643be762a21521ee130bed23c5144cee0aa4``). The own checks, ``make trial-paths`` and ``make trial-power`` read that copy. The chosen tree (attempt 9) came from running the tree stage again with the current script in ``build/flow23``, from ``build/flow22``'s placement. Its figures are from ``build/flow23``'s ``4_1_cts.log`` and ``4_2_shift_hold.log``.

Clock tree
----------

``flow/post_cts.tcl`` sources ``flow/cts_gate_feed.tcl`` twice. The first pass bypasses the buffers below the first stage that drive a single buffer (2 in ``build/flow23``). It then puts a ``sg13g2_buf_4`` between each net of the tree and the free rising-edge registers on it, one buffer a net, whether the net is a leaf or also drives buffers (211 buffers in ``build/flow23``). The falling-edge registers behind their inverters are not delayed. Next it takes every clock gate off the tree builder's branch, removes that branch with its dummy loads (123 buffers), and builds it again as a fanout-8 tree of ``sg13g2_buf_16`` with 1, 6 and 46 buffers, the top buffer by the root's driver on the root net. The second pass runs after the first repair and gives a gate whose enable has less than 0.3 ns of setup slack (``GATE_FEED_MARGIN``) its clock one buffer later. No gate needed it in ``build/flow22`` or ``build/flow23``. The script has no sizing loop.

The ``sg13g2_buf_4`` stage was added after routed run 1 (``build/flow22``, run record Release 2.1). On its extracted chip the free rising-edge registers arrived at 1.485 to 1.732 ns and the gated ones at 1.801 to 2.179 ns at the slow corner, a skew of 0.693 ns over the 0.6 ns limit. The free tree ran about 0.2 ns faster than its estimate at the tree. Attempt 8 ran the earlier script, which put a ``sg13g2_buf_16`` ahead of the early free registers on 5 nets only and sized the buffers above the gates down in three rounds (7, 6 and 2 buffers, ``build/flow22``'s ``4_1_cts.log``).

Nine arrangements were tried. Attempts 1, 2, 5, 6 and 7 were trials of separate scripts on saved snapshots of the built tree (``4_1_cts_built.odb``), before any repair. Attempts 3, 4, 8 and 9 were flow runs. The figures are ``core_clk`` at the slow corner in the flow's estimate.

.. list-table:: Trial trees of release 2.1
   :header-rows: 1

   * - Attempt
     - Tree
     - Run
     - Rising-edge skew (ns)
     - Gated / free mean (ns)
     - Falling-edge latest (ns)
     - Kept
   * - 1
     - Each gate fed from a new ``buf_16`` branch buffer on the ancestor net nearest the wanted time, 0.17 ns allowance, one pass
     - Snapshot, release 2.0 netlist and placement
     - 0.468, from 0.489
     - 1.960 / 1.876, gated from 2.051
     - not measured
     - No
   * - 2
     - As 1 with 0.25 ns allowance, branch buffers sized down when early and placed halfway to the feed net's driver
     - Snapshot
     - 0.42 to 0.49
     - 1.933 to 1.959 / not measured
     - not measured
     - No
   * - 3
     - As 1 in two passes, the second after the first repair
     - ``build/flow21``, release 2.1 netlist without spares (``build/flow21_cts_b.log``)
     - 0.614 built, 0.458 fed, 0.391 repaired
     - 1.970 / 1.887
     - 3.402
     - No, the placement had no spares
   * - 4
     - As 3 on the placement with spares
     - ``build/flow22``, first run
     - 0.595 fed, 0.520 repaired
     - 2.044 / 1.847
     - not measured
     - No
   * - 5
     - Lift a gate a stage where the net above has room
     - Snapshot
     - no change
     - no change
     - no change
     - No, no gate could be lifted
   * - 6
     - Each gate drives its leaf buffers directly
     - Snapshot
     - 1.096
     - gated registers 2.18 to 3.11
     - not measured
     - No
   * - 7
     - Leaf buffers of late falling-edge registers moved one level up
     - Snapshot
     - not measured
     - not measured
     - 3.407, from 3.399
     - No
   * - 8
     - Gate branch rebuilt as a fanout-8 tree of 1, 6 and 46 buffers, buffers above the gates sized down
     - ``build/flow22``, final run
     - 0.598 built, 0.413 fed, 0.409 repaired
     - 1.937 / 1.820
     - 3.408
     - No, routed in run 1 and replaced: its extracted skew was 0.693 ns (run record Release 2.1)
   * - 9
     - As 8 with a ``sg13g2_buf_4`` ahead of the free rising-edge registers of every net (211 buffers), no sizing
     - ``build/flow23``, tree stage again from ``build/flow22``'s placement
     - 0.598 built, 0.414 fed, 0.406 repaired
     - 1.921 / 1.984
     - 3.292
     - Yes, routed in run 2

The flow runs also differ in their repairs:

.. list-table:: Repair on the flow runs, slow corner
   :header-rows: 1

   * - Attempt
     - Hold buffers at the tree, first + second repair
     - Hold buffers, shift-mode repair
     - ``core_clk`` setup WNS (ns)
     - Worst gate enable setup (ns)
   * - 3
     - 92 + 8
     - 419
     - +0.203
     - +0.533
   * - 4
     - 195 + 144
     - 466
     - +0.181
     - +0.683
   * - 8
     - 162 + 0
     - 489
     - +0.183
     - +0.398
   * - 9
     - 223 + 0
     - 424
     - +0.300
     - +0.391

The branch-buffer feeds of attempts 1 to 4 loaded the nets they hung on, which ran about 0.06 to 0.1 ns later once they carried the branch buffers. In attempt 2 the feed nets at level 2 already had 4 loads, lacked room and overflowed. With the spares placed (attempt 4) a feed net had room for 3 to 6 branch buffers, so 30 to 52 gates a net overflowed to the net below. Attempt 5 found no gate to lift, because the driver of every gate already had 4 loads and the net above it 6 buffers. For 364 of the 367 gates all 4 loads were gates. In attempt 6 the weak ``sg13g2_slgcp_1`` could not drive the leaves. In attempt 7 the nets above were loaded by the moved buffers and the falling-edge registers came later. The first try of attempt 8 left the old top buffer and 29 dummy loads on the root net, which slowed the whole tree by 0.06 ns. They are now removed with the old branch.

The targets stop at the gate and the width of the core. ``sg13g2_slgcp_1`` is the kit's only clock gate with a test enable, and it is weak. A gate with the two buffer levels below it takes about 0.5 ns, while the free tree needs about 1.3 ns to spread across the 3.4 mm core. Without the ``sg13g2_buf_4`` stage the gated registers came 0.117 ns after the free ones on average at the tree (``build/flow22``). With it they come 0.063 ns before them in the estimate, 1.921 against 1.984 ns (``build/flow23``), which allows for the free tree's faster delay on the extracted chip. The 1,191 free rising-edge registers alone spread over 0.303 ns after repair (1.796 to 2.099 ns, ``build/flow23``), more than the 0.25 ns skew target before any gate is counted. The falling-edge registers come through the ``core_clk`` pad's slower falling edge, 1.289 ns after the rising-edge ones on average in the clock report on the ``build/flow22`` trial database, and the latest of them sets the insertion.

Chosen tree
~~~~~~~~~~~

The figures below are the ``cts_repaired`` lines of ``build/flow23/logs/ihp-sg13g2/ptt_chip/base/4_1_cts.log``, after both repairs. ``core_clk`` has 4,606 registers on the rising edge, 274 on the falling edge and 6 SRAM macros.

.. list-table:: Clock arrival at the sinks after repair, flow's estimate
   :header-rows: 1

   * - Clock
     - Sinks
     - Slow corner (ns)
     - Skew, slow (ns)
     - Fast corner (ns)
     - Skew, fast (ns)
   * - ``core_clk`` rising-edge registers
     - 4,606
     - 1.718 to 2.125
     - 0.406
     - 0.749 to 1.098
     - 0.349
   * - ``core_clk`` SRAM macros
     - 6
     - 1.817 to 2.060
     - 
     - 0.913 to 1.079
     - 
   * - ``core_clk`` falling-edge registers
     - 274
     - 3.036 to 3.292
     - 
     - 1.784 to 2.020
     - 
   * - ``bc_clk``
     - 12
     - 2.051 to 2.082
     - 0.031
     - 0.898 to 0.927
     - 0.030
   * - ``lnk_clk0``
     - 132
     - 1.163 to 1.176
     - 0.012
     - 0.534 to 0.544
     - 0.010
   * - ``lnk_clk1``
     - 132
     - 0.944 to 0.963
     - 0.019
     - 0.410 to 0.422
     - 0.012
   * - ``lnk_clk2``
     - 132
     - 0.961 to 0.973
     - 0.013
     - 0.419 to 0.430
     - 0.011
   * - ``lnk_clk3``
     - 130
     - 1.066 to 1.076
     - 0.009
     - 0.476 to 0.485
     - 0.009

The same log gives the feed, the repairs and the timing at the tree:

.. code-block:: text

   cts: 211 buffers put ahead of the free rising-edge registers
   cts: gate branch rebuilt with 1 / 6 / 46 buffers, 123 old buffers removed
   cts: bc_clk delayed by 9 buffers, its mean insertion +0.090 ns from core_clk's at the slow corner, -0.038 ns at the fast
   cts: 223 hold buffers inserted
   cts: 0 gates given a later clock for their enables
   cts: gated registers at 1.718 to 2.125 ns, mean 1.921 ns, against 1.984 ns for the free ones, slow corner
   cts_repaired: clock core_clk  setup WNS  0.300 ns TNS     0.000 ns (0 failing), hold worst  0.247 ns slow,  0.030 ns fast
   cts_repaired: SRAM inputs setup worst 0.716 ns slow, at u_core.u_lbuf.g_memory[0].u_sram.u_macro/A_WEN
   cts_repaired: 367 clock gates, 3505 gated registers
   cts_repaired: clock gate enables setup worst 0.391 ns slow, at clock_gate_split_9/GATE
   cts_repaired: clock gate enables hold worst 0.296 ns fast, at u_core.u_tower.g_enable[5].u_enable.u_gate_c.u_gate/GATE

The shift-mode hold repair (``build/flow23``'s ``4_2_shift_hold.log``) then inserted 424 hold buffers and left the shift mode's worst hold slack at +0.100 ns.

Before and after
~~~~~~~~~~~~~~~~

Release 2.0's column is its tree at the same stage, from the CTS log of its staged build and the run record Release 2.0 trial (section Clock tree). Release 2.1's column is the chosen tree, from ``build/flow23``'s ``4_1_cts.log`` and ``4_2_shift_hold.log``. Both are the flow's estimates at the slow corner unless a row says otherwise.

.. list-table:: ``core_clk`` at the clock tree
   :header-rows: 1

   * - Item
     - Release 2.0 tree
     - Release 2.1 chosen tree (``build/flow23``)
   * - Clock gates, gated registers
     - 322, 3,416
     - 367 (45 of them spare), 3,505
   * - Rising-edge registers (ns)
     - 1.689 to 2.178
     - 1.718 to 2.125
   * - Rising-edge skew (ns)
     - 0.489
     - 0.406
   * - Rising-edge skew, fast corner (ns)
     - 0.269
     - 0.349
   * - Gated / free registers, mean (ns)
     - 2.051 / 1.902
     - 1.921 / 1.984
   * - Falling-edge registers (ns)
     - 3.129 to 3.424
     - 3.036 to 3.292
   * - Hold buffers at the tree, func mode
     - 55
     - 223
   * - Hold buffers, shift-mode repair
     - 343
     - 424
   * - Setup WNS after repair (ns)
     - +0.101
     - +0.300
   * - Hold worst, slow / fast (ns)
     - +0.153 / +0.030
     - +0.247 / +0.030
   * - Worst gate enable, setup at slow / hold at fast (ns)
     - +0.503 / +0.317
     - +0.391 / +0.296

The skew falls by 0.083 ns at the slow corner and rises by 0.080 ns at the fast one. The gated registers now come 0.063 ns before the free ones, where in release 2.0 they came 0.149 ns after them, and the latest falling-edge register is 0.132 ns earlier. The gates see the clock earlier, so the worst enable has 0.112 ns less setup slack. The repair at the tree inserts about four times as many hold buffers, and the shift-mode repair 81 more.

Worst paths on the trial tree
-----------------------------

The worst paths, the own checks and the power estimate below were measured on the ``build/flow22`` trial database, the rebuilt branch alone (attempt 8). They were not repeated on ``build/flow23``'s tree before routing, and the routed run's checks are in run record Release 2.1.

``make trial-paths`` ran on ``build/trial21_4_cts.odb`` with the tables in ``build/trial_paths21/worst_paths_tables.rst`` and the log in ``build/trial_paths21.log``. It is the worst-path record on the trial tree after balancing. Its four sessions, one per mode and corner, each load one corner with the flow's fitted wire model (``flow/route_rc.tcl``). The flow reports its own figures from a session with both corners loaded, and it took them before the shift-mode hold repair. The two can read differently, and on this database they do:

.. list-table:: Flow's estimate against the trial sessions, func mode
   :header-rows: 1

   * - Item
     - Flow at the tree (``build/flow22``'s ``4_1_cts.log``)
     - ``make trial-paths``
   * - Worst setup, slow corner (ns)
     - +0.183 (``core_clk``)
     - -0.250
   * - Worst hold, fast corner (ns)
     - +0.030 (``core_clk``)
     - +0.060
   * - Clock gate enables, setup at slow (ns)
     - +0.398
     - +0.359
   * - Clock gate enables, hold at fast (ns)
     - +0.331
     - +0.331
   * - SRAM inputs, setup at slow (ns)
     - +0.519
     - +0.519

Functional mode, setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================================================  ======================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================
Class                                                         Units of the worst      Paths  Worst (ns)  Stages (logic)  Data path (ns)  Wire share  Clock to Q (ns)  Skew (ns)  CRPR (ns)  Check time (ns)  Longest net (um)
============================================================  ======================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================
u_ctl.u_control.copy_*[*] to u_lnk_fifo*.word[*]              u_ctl to u_lnk_fifo3    11     -0.250      12-20 (9-11)    7.96            8%          0.66             -0.078     0.082      -0.357           1073
u_trg_out.u_ddr.fall_data[*] to u_trg_out.u_ddr.rise_data[*]  u_trg_out to u_trg_out  1      0.183       4-4 (2-2)       2.00            3%          0.40             -1.503     0.184      -0.409           400
clock gate enables                                            u_bc_phase to top       3      0.359       11-11 (4-4)     6.82            3%          0.43             -0.500     0.054      -0.445           835
u_lbuf.bc_count[*] to u_l1.overflow_count[*]                  u_lbuf to u_l1          4      0.360       37-37 (27-27)   7.12            1%          0.30             -0.282     0.054      -0.356           321
u_ctl.bcid[*] to u_lnk_fifo*.word[*]                          u_ctl to u_lnk_fifo1    1      0.387       11-11 (7-7)     7.31            2%          1.27             -0.098     0.082      -0.356           1063
============================================================  ======================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================

One class has negative slack, ``u_ctl.u_control.copy_*`` to ``u_lnk_fifo*.word[*]``. Only its worst path is negative, and the next has +0.158 ns. That path runs from ``u_ctl.u_control.copy_b[3]`` to ``u_lnk_fifo3.word[0]`` through 20 stages, 11 of them logic, and ends through two delay cells, ``hold4511`` and ``hold4063``, which take 1.34 ns (``build/trial_paths21/func_slow/paths.rpt``). Each of the other ten paths of the class passes one delay cell. The shift-mode repair fixes hold at the link FIFO inputs among others, since in the shift mode the link trees launch into ``core_clk`` registers there, and it times the shift mode only (``flow/cts_shift_hold.tcl``). A listing of the trial database's instances names its 651 hold buffers ``hold3888`` to ``hold4544``, and the first 162 by number end at ``hold4049``. By their numbers, the delay cells on this class's paths come from the shift-mode repair, which is consistent with the flow's +0.183 ns having been taken before it. The ``u_trg_out`` half-period class reads +0.183 ns in the trial tables as well. This was not traced further, and the routed run decides whether the path closes.

The DDR half-period path of ``u_trg_out`` has +0.183 ns, against +0.145 ns at release 2.0's sign-off, and the L1 overflow count keeps +0.360 ns (+0.364 ns in release 2.0). The clock gate enables are now the third class, at +0.359 ns. Their worst path runs from ``u_bc_phase.phase[0]`` to ``clock_gate_split_12``, 11 stages with 4 of them logic, and the gate sees the clock 0.500 ns before the launch register. In release 2.0 the worst enable, from ``u_rdo_out.byte_index[2]``, had +0.393 ns at sign-off (Worst timing paths of release 2.0, section What limits). The enables stay above the 0.3 ns of ``GATE_FEED_MARGIN`` in both estimates.

The two RTL changes cite release 2.0's worst-path record (Worst timing paths of release 2.0, section What limits), and their effect on the trial tree is this:

.. list-table:: Paths of the RTL changes, func setup at the slow corner
   :header-rows: 1

   * - Path
     - Release 2.0, signed off (ns)
     - Trial, ``build/flow22`` (ns)
   * - ``A_MEN`` of ``u_lbuf.g_memory[2]``
     - +0.271
     - +1.490
   * - ``A_REN`` of ``u_derand.g_memory[0]``
     - +0.318
     - +1.811
   * - ``A_WEN`` of ``u_derand.g_memory[0]``
     - +0.354
     - +0.519
   * - L1 read address (focus group ``l1_lbuf_address``)
     - +0.115
     - +0.497

Each macro now has its own control registers, and the SRAM control inputs have +0.519 ns at the worst, at ``A_WEN`` of ``u_derand.g_memory[0]`` (``SRAM inputs setup worst`` in ``build/flow22``'s CTS log, and the trial tables' macro inputs). The L1 read address is no longer among the classes listed. Its focus group has +0.497 ns, and its worst path now starts at ``u_lbuf.bc_count[0]`` with 33 stages, 27 of them logic, where release 2.0's started at ``u_l1.head[0]``. The trial figures are estimates before routing, and release 2.0's are signed-off routed figures.

Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~

The hold classes of the ``func`` mode come first and those of the ``shift`` mode second.

================================================================  =====================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================
Class                                                             Units of the worst     Paths  Worst (ns)  Stages (logic)  Data path (ns)  Wire share  Clock to Q (ns)  Skew (ns)  CRPR (ns)  Check time (ns)  Longest net (um)
================================================================  =====================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================
u_ctl.nibble[*] to u_ctl.downlink[*]                              u_ctl to u_ctl         2      0.060       1-1 (0-0)       0.39            0%          0.14             +0.076     0.000      -0.097           23
scan hop to the next register                                     u_tower to u_deskew    14     0.100       0-0 (0-0)       0.21            3%          0.20             +0.197     -0.024     -0.114           211
u_derand.g_memory[*].u_sram.read_data[*] to u_rdo_out.holding[*]  u_derand to u_rdo_out  2      0.102       0-0 (0-0)       0.16            0%          0.16             +0.133     -0.024     -0.103           72
u_ctl.downlink[*] to u_ctl.frame_length[*]                        u_ctl to u_ctl         1      0.103       2-2 (2-2)       0.24            1%          0.17             +0.213     -0.024     -0.097           50
u_lbuf.bcid_capture[*] to u_lbuf.bcid_stage[*]                    u_lbuf to u_lbuf       1      0.104       0-0 (0-0)       0.14            0%          0.14             +0.148     -0.063     -0.100           35
================================================================  =====================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================

================================================================  ========================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================
Class                                                             Units of the worst        Paths  Worst (ns)  Stages (logic)  Data path (ns)  Wire share  Clock to Q (ns)  Skew (ns)  CRPR (ns)  Check time (ns)  Longest net (um)
================================================================  ========================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================
scan hop to the next register                                     u_tower to u_deskew       15     0.100       0-0 (0-0)       0.21            3%          0.20             +0.222     -0.049     -0.114           211
u_derand.g_memory[*].u_sram.read_data[*] to u_rdo_out.holding[*]  u_derand to u_rdo_out     2      0.102       0-0 (0-0)       0.16            0%          0.16             +0.157     -0.049     -0.103           72
u_ctl.downlink[*] to u_ctl.frame_length[*]                        u_ctl to u_ctl            1      0.103       2-2 (2-2)       0.24            1%          0.17             +0.238     -0.049     -0.097           50
u_lnk_rx*.storage[*][*] to u_lnk_fifo*.word[*]                    u_lnk_rx0 to u_lnk_fifo0  1      0.103       4-4 (4-4)       0.53            3%          0.14             +0.525     -0.035     -0.117           270
u_lbuf.bcid_capture[*] to u_lbuf.bcid_stage[*]                    u_lbuf to u_lbuf          1      0.104       0-0 (0-0)       0.14            0%          0.14             +0.173     -0.088     -0.100           35
================================================================  ========================  =====  ==========  ==============  ==============  ==========  ===============  =========  =========  ===============  ================

The worst ``func`` hold class is ``u_ctl.nibble`` to ``u_ctl.downlink`` at +0.060 ns, a path from ``bc_clk`` to ``core_clk`` through one delay cell of the repair at the tree, with 0.35 ns of inter-clock uncertainty. The other classes of both modes sit at +0.100 to +0.104 ns, the 0.1 ns hold margin of the shift-mode repair. In release 2.0 the worst hold was +0.061 ns in ``func`` and +0.050 ns in ``shift``, on scan hops and link FIFO entries into gated registers (Worst timing paths of release 2.0, section Hold at the fast corner).

Own checks
----------

The checks below read the ``build/flow22`` trial database. ``make clock-report`` ran at every corner in both modes on it (``build/checks_trial21/clock_report``). With no SPEF it estimates the wires from placement with the platform's ``setRC.tcl``, not with the flow's fitted model, so its figures differ from the CTS log's. Every limit passed at every corner and mode. At the slow corner in ``func`` mode two targets were missed and one was met:

.. code-block:: text

   PASS slow core_clk: insertion 3.438 ns from its pad (limit 3.5), 4886 sinks, latest u_core.u_tower.u_map.launch_address[0]$_DFF_NN0_/CLK
   PASS slow func core_clk: rising-edge skew 0.504 ns (limit 0.6), 4612 sinks from 1.677 ns
   PASS slow func core_clk: falling-edge skew 0.417 ns (limit 0.6), 274 sinks from 3.021 ns
   INFO slow func core_clk: falling-edge sinks 1.289 ns later than rising-edge ones on average
   TARGET missed slow core_clk: insertion 3.438 ns (target 3.15, limit 3.5)
   TARGET missed slow core_clk: rising-edge skew 0.504 ns (target 0.25, limit 0.6)
   TARGET met slow bc_clk: mean insertion -0.042 ns from core_clk's rising-edge mean (target 0.1)

The fast corner reads a rising-edge skew of 0.457 ns and the typical corner 0.454 ns. The link clocks reach 0.933 to 1.129 ns at the slow corner with at most 0.021 ns of skew.

``make spare-check`` passed on the second run (``build/checks_trial21/spare_check.log``). It found 45 clusters of 900 cells, all complete, and the largest distance from a site to its nearest cluster is 141.3 um against 150 um. The first run (``build/trial_spare21.log``) found no cluster complete:

.. code-block:: text

   FAIL cluster 0: spare_0_flop1/CLK not on the cluster's gate; spare_0_flop0/CLK not on the cluster's gate
   FAIL 0 of 45 spare clusters complete

The check compared each spare flop's clock net with the output net of its cluster's gate. The tree builder puts a buffer below every spare gate, so the flops hang on that buffer's net. ``scripts/spare_check.tcl`` now follows the buffers below the gate's ``GCLK`` before it compares, and the second run passed.

``make hold-share`` missed its target and passed its limit:

.. code-block:: text

   hold_share: 651 hold buffers and 0 other delay cells, 10631 um2 of 665781 um2 of standard cells
   TARGET missed hold buffers and delay cells 1.60% of standard-cell area (release target 0.5%)
   PASS hold buffers and delay cells 1.60% of standard-cell area (limit 8%)

Of the 651 hold buffers, 162 come from the repair at the tree in ``func`` mode and 489 from the shift-mode repair, against 55 and 343 on release 2.0's tree. Release 2.0 signed off with 1.07% (run record Release 2.0, section Before and after).

``make macro-regs`` on ``build/flow22``'s synthesized netlist passed:

.. code-block:: text

   PASS macro_regs: (b) shared control registers: no flop drives control pins of two macros
   PASS macro_regs: (c) own wrapper: the 18 control flops lie in their macro's wrapper
   macro_regs: PASS 6 macros, 18 own control registers, 17 shared address registers

Sign-off's RTL checks (``signoff --only lock,design,bench,coverage``, ``build/so_rtl21.log``) passed on the release 2.1 RTL, and so did the mutant check (``build/so_mut21.log``), where mutant 98 still survives.

Power estimate
--------------

``make trial-power`` ran the workload through sign-off's power check on the ``build/flow22`` trial database, and it was not repeated on ``build/flow23``'s tree. As in release 2.0, the check wrote the toggle rates and then stopped, since extraction finds no routed net, and ``scripts/placed_power.tcl`` computed the power with those rates and the flow's fitted wire model. The estimate is 41.10 mW against the 42.5 mW goal (``build/trial_power21``). Release 2.0's column is its trial estimate (run record Release 2.0 trial, section Power estimate), which signed off at 41.44 mW routed.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 2.0 trial, placed
     - Release 2.1 trial, placed
   * - Clock network
     - 18.55
     - 17.51
   * - Registers
     - 11.60
     - 11.70
   * - Logic
     - 2.30
     - 2.36
   * - SRAMs
     - 1.84
     - 1.84
   * - Pads
     - 7.70
     - 7.70
   * - Total
     - 41.98
     - 41.10

The power by unit, from ``build/trial_power21/power.rst``, adds up to 41.104 mW, against 41.103 mW in the power report:

=================  ========  =======  ========  ===========  ========  ========  ======  =========  =============  =============  ======  =======
Unit               Power mW  Share %  Clock mW  Register mW  Logic mW  Macro mW  Pad mW  Registers  core_clk rise  core_clk fall  bc_clk  lnk_clk
=================  ========  =======  ========  ===========  ========  ========  ======  =========  =============  =============  ======  =======
pads               7.700     18.7     0.000     0.000        0.000     0.000     7.700   0          0              0              0       0
u_lbuf             6.715     16.3     2.757     1.810        0.325     1.823     0.000   561        460            101            0       0
u_deskew           6.667     16.2     3.842     1.866        0.959     0.000     0.000   1751       1751           0              0       0
u_tower            5.355     13.0     2.794     2.302        0.250     0.008     0.000   1020       993            27             0       0
ptt_lnk_rx (x4)    4.303     10.5     2.419     1.760        0.125     0.000     0.000   504        0              0              0       504
u_derand           3.167     7.7      1.818     1.306        0.039     0.004     0.000   287        153            134            0       0
ptt_lnk_fifo (x4)  1.874     4.6      0.850     0.611        0.414     0.000     0.000   213        213            0              0       0
ptt_forming (x2)   1.844     4.5      0.871     0.959        0.014     0.000     0.000   180        180            0              0       0
u_l1               1.133     2.8      0.717     0.373        0.043     0.000     0.000   480        480            0              0       0
u_ctl              0.685     1.7      0.421     0.232        0.032     0.000     0.000   169        164            0              5       0
u_rdo_out          0.511     1.2      0.286     0.130        0.095     0.000     0.000   176        171            5              0       0
others             0.458     1.1      0.301     0.156        0.001     0.000     0.000   38         0              20             4       14
u_trg_out          0.310     0.8      0.152     0.102        0.056     0.000     0.000   20         13             7              0       0
spares             0.154     0.4      0.154     0.000        0.000     0.000     0.000   90         0              0              0       0
u_clkrst           0.126     0.3      0.083     0.042        0.000     0.000     0.000   12         2              0              2       8
u_bc_phase         0.102     0.2      0.043     0.048        0.011     0.000     0.000   7          6              0              1       0
=================  ========  =======  ========  ===========  ========  ========  ======  =========  =============  =============  ======  =======

The trial breakdown fails the check of its groups against the power report of ``scripts/placed_power.tcl`` (``build/trial_power21.log``):

.. code-block:: text

   FAIL power_breakdown: combinational is 2.4448 mW, sign-off says 2.3642 mW

The spare clock gates and the buffers below them are grouped as logic by ``scripts/power_units.tcl``, while the trial's own power report, OpenSTA's ``report_power``, counts them as clock cells. The logic group therefore reads 3.411% high, beyond the check's 1%, and the clock group 0.459% low, by the spares' 0.08 mW. A version of ``scripts/power_units.tcl`` that grouped a clock gate held shut as clock passed the trial (every group within 0.002%, 41.104 mW, the spares 0.154 mW, the table above), but then failed on the routed chip, where sign-off's own grouping counts those cells as logic. The script follows sign-off again, so the trial breakdown stays failed by 0.08 mW, and the routed breakdown passes (run record Release 2.1).

Decision
--------

.. list-table:: Release 2.1 goals and targets at the trial
   :header-rows: 1

   * - Item
     - Release 2.0, signed off
     - Release 2.1 goal or target
     - Trial
     - Trial run
   * - Setup slack, ``func``, slow corner (ns)
     - +0.115
     - at least +0.25 (goal)
     - +0.300; +0.183 and -0.250
     - CTS log of ``build/flow23``; CTS log of ``build/flow22`` and ``make trial-paths``
   * - Power (mW)
     - 41.44
     - at most 42.5 (goal)
     - 41.10
     - ``make trial-power``, ``build/flow22``
   * - Rising-edge ``core_clk`` skew, slow corner (ns)
     - 0.487
     - at most 0.25 (target)
     - 0.504
     - ``make clock-report``, ``build/flow22``
   * - ``core_clk`` insertion, slow corner (ns)
     - 3.286
     - at most 3.15 (target)
     - 3.438
     - ``make clock-report``, ``build/flow22``
   * - ``bc_clk`` from the rising-edge mean of ``core_clk`` (ns)
     - +0.027
     - within 0.1 (target)
     - -0.042
     - ``make clock-report``, ``build/flow22``
   * - Hold buffers and delay cells
     - 1.07%
     - at most 0.5% (target)
     - 1.60%
     - ``make hold-share``, ``build/flow22``

The skew, insertion and hold-share targets were missed on the trial database. The record above shows why the skew target cannot be met with this gate and this core width. The weak ``sg13g2_slgcp_1`` with its two buffer levels takes about 0.5 ns, against about 1.3 ns for the free tree to spread across the 3.4 mm core, and the free registers alone span 0.303 ns on ``build/flow23``. Nine trees were tried. They fed the gates from branch buffers (attempts 1 to 4), moved gates or leaf buffers within the builder's tree (5 to 7), rebuilt the gate branch (8) and, as well, delayed the free rising-edge registers by a stage (9). On the placement with spares the rebuilt branch gave 0.409 ns against 0.520 ns for the branch-buffer feed (``build/flow22``), and with the delay stage 0.406 ns (``build/flow23``).

The power goal is met in the trial estimate on ``build/flow22``. At the tree the flow's estimate gives +0.300 ns of setup slack on ``build/flow23`` and +0.183 ns on ``build/flow22``, where the trial sessions read one path at -0.250 ns through two delay cells which, by their numbers, come from the shift-mode repair. The flow repairs setup again at global routing to a margin of 0.4 ns and in the ECO to 0.3 ns (implementation plan, section Margin recovery and spare cells).

The chip was routed twice (run record Release 2.1). Run 1 (``build/flow22``) had the rebuilt branch alone, and its extracted skew of 0.693 ns was over the 0.6 ns limit. Run 2 (``build/flow23``) has the chosen tree. The routed figures and their sign-off decide the goals and every target (run record Release 2.1).

Not run or not checked
----------------------

The clock report estimates the wires with the platform's RC, not the flow's fitted model, so on ``build/flow22`` its rising-edge skew and latest falling-edge arrival read 0.095 ns and 0.030 ns above the CTS log's. The snapshot trials 1, 2, 5, 6 and 7 ran on snapshots of the built tree before any repair, and their figures were not taken after repair. Attempt 4's log was replaced by the final run in ``build/flow22`` and could not be read again. The 489 shift-mode hold buffers of ``build/flow22`` were not analysed by scan chain or by path class, and the flow reports no ``func`` timing after the shift-mode repair. That the delay cells on the negative path come from the shift-mode repair rests on their instance numbers only. No paths were taken at the typical corner, and the trial's worst paths were not compared with a routed database. The own checks, worst paths and power estimate were not repeated on ``build/flow23``'s tree before routing.
