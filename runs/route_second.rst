Second routed chip and second whole sign-off run
================================================

The flow was run again from the floorplan to the sealed GDS (``make gds NUM_CORES=8``, 45 minutes: placement 8, clock tree and shift-mode hold repair 4, global routing 4, detailed routing 19, final report 2.5, seal ring and fill 5.5) with the sources of commit 860ec1d, and the whole sign-off was run on it (``signoff run signoff/ptt_chip.toml`` with the configuration of commit 0a20ad3, 20 minutes). Its changes against ``runs/route_first.rst``:

- every stage repairs against the wire parasitics fitted to extraction (``flow/route_rc.tcl`` as ``LAYER_PARASITICS_FILE``), with capacitance raised 12% for sign-off's reading of coupling; placement repairs setup to a 0.3 ns margin, the tree and global routing to 0.2 ns, and repair_design keeps 10% inside the slew and capacitance limits;
- the tree stage frees ``test_mode`` and ``scan_en`` for one repair_design, since case analysis had hidden their fan-out from it;
- ``flow/cts_shift_hold.tcl`` repairs hold with the shift-mode constraints after the tree (0.1 ns margin);
- the pad ring puts the port pins on Metal5 under the bond pads;
- the shift-mode SDC strobes the functional outputs 5 ns before the end of the cycle;
- the lockup latches and their nets are named apart;
- sign-off leaves out the kit's extra DRC rules, as a release of over 10,000 cells does.

Flow results
------------

.. code-block:: text

   place: clock  core_clk     WNS -0.007992 ns  TNS     0.000 ns  1 failing endpoints
   cts: bc_clk delayed by 10 buffers, its mean insertion +0.005 ns from core_clk's at the slow corner, -0.057 ns at the fast
   cts_repaired: clock core_clk  setup WNS  0.218 ns TNS     0.000 ns (0 failing), hold worst  0.318 ns slow,  0.043 ns fast
   shift_hold: 262 hold buffers inserted   (worst shift hold -0.920 ns before, +0.100 ns after)
   route: 0 router violations after detailed routing
   final: clock core_clk  slow  5743 sinks, insertion 2.068 to 2.212 ns, mean 2.132, skew 0.143 ns, ..., inverted 262 at 3.454 to 3.607
   final: clock core_clk  setup WNS  0.282 ns TNS     0.000 ns (0 failing), hold worst  0.282 ns slow,  0.065 ns fast

Sign-off verdict
----------------

.. code-block:: text

   PASS  lock, design, size, placement, bench, antenna, grid, corners, coverage, macros, constrained,
         exceptions, mutants, lvs (26 of 26), drc (3 of 3; 832 Pad.fR markers inside the bond pads noted, not counted)
   OPEN  slack        34 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.36645 ns, u_core.u_tower.g_enable[5].u_enable.copy_c[3]$_DFFE_PN0P_/Q
                to u_core.u_tower.seu_corrected$_DFF_PN0_/D; 1 of 13321 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.072796 ns, u_core.u_lnk_rx2.storage[0][4]$_DFFE_PP_/Q
                to u_core.u_lnk_fifo2.word[4]$_DFFE_PN0P_/D; 6 of 13315 endpoints miss
   OPEN  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_lbuf.g_memory[0].u_sram.macro_address[5]$_DFF_NN0_/D
                2.786 ns (at most 2.507)
   OPEN  crossings    4 of 6 items passed
           fail unlisted/func: 5 crossings with no [[crossing]] entry: u_core.u_bc_phase.toggle (bc_clk) to
                u_core.u_bc_phase.sampled (core_clk), u_core.u_ctl.nibble[3] (bc_clk) to u_core.u_ctl.downlink[3] (core_clk)
           fail synchroniser/u_core.u_lnk_rx*.write_pointer_gray: ... stage 1 of 2 (u_core.u_lnk_rx2.u_read_pointer_sync.stage[0])
                must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_36, u_core.u_lnk_rx2.u_read_pointer_sync.q[0]
   FAIL  sdc          fail output_delay/shift: rdo_clk, rdo_d[0], rdo_d[1] and 9 more: [0, 5] ns against the pin edge
                      (min at most 0, max at least 15)
   FAIL  structure, equiv, rtl, gatesim, parasitics, power, ir, clocks, routing: each only for its pending row,
         "nothing fails under the pending row ...: remove the row"
   ERROR record       runs/signoff.csv has no row for ptt_chip: run once with --record, and commit it

Figures from the run: IR drop 1.21% on VDD (14.5 mV) and 0.96% on VSS (11.5 mV) against 2.5%; power 75.6 mW; 32,525 placed cells, 687,231 um2 of cells, utilization 57.7%; 2.83 m of signal wire; 0 router violations; die 4092.00 x 1277.64 um.

Diagnosis
---------

The naming fix, the Metal5 pins, the parasitics and the case-analysis repair cleared structure, equivalence, the RTL comparison, the final-netlist simulation, parasitics, power, IR drop, the clock checks and the routing check, and took setup from -1.50 ns on 249 endpoints to -0.37 ns on one.

The one setup miss is a reduction tree of small gates (nand4_1 driving 114 fF with a 2.1 ns slew) that the flow's own final report read at +0.33 ns. Reading sign-off's extraction into the same OpenSTA session gives -0.366 ns, so the difference is the extraction, not the timer: the platform's ``RCX_RULES`` point at its own ``rcx_patterns.rules``, while sign-off extracts with the kit's ``IHP_rcx_patterns.rules``. The flow now extracts with the kit's rules (``flow/backend.mk``), and an ECO stage on the routed database (``flow/eco.tcl``) repairs what that extraction still shows.

The six shift-mode hold misses at the fast corner are link FIFO entries read into the core side, where routing took up to 0.17 ns of the 0.1 ns margin left at the tree. A margin of 0.3 ns at the tree was tried next and inserted 6,249 hold buffers, nearly one for every scan data input, and was dropped. The ECO stage repairs shift-mode hold in a session of its own.

The bc_clk to core_clk crossings are timed paths between related clocks; the sign-off configuration now names the two clocks as related. The scan stitch had put a lockup latch after a synchronizer's first stage; it now puts each first stage directly ahead of its second stage. The sign-off configuration's shift-mode budget for the functional outputs is now the 5 ns strobe of the SDC.

The falling-edge registers of core_clk still see 3.607 ns of insertion, over the 3.5 ns target. The next run spaces the trunk buffers 400 um apart, which at the tree gave 1.70 to 1.85 ns at the rising-edge registers and 3.02 to 3.20 ns at the falling-edge ones.
