Third routed chip: signed off
=============================

The flow was run from synthesis to the sealed GDS in the build folder ``build/flow_b`` (``make gds NUM_CORES=8 BUILD=build/flow_b``) with the sources of commit 6f2985f, and the whole sign-off was run on it twice: once with the pending rows of the second run still listed (``signoff run signoff/ptt_chip.toml -D build=build/flow_b --record``), and once more after those rows were removed. Its changes against ``runs/route_second.rst``:

- the clock tree's trunk buffers stand 400 um apart (``CTS_BUF_DISTANCE``), not 200 um;
- the final stage extracts with the kit's OpenRCX rules, as sign-off does;
- an ECO stage on the routed database (``flow/eco.tcl``, ``make eco``) repairs shift-mode hold in one session and functional slew, capacitance, setup and hold in another, and the final report and the GDS are made from its result;
- the scan stitch puts each synchronizer's first stage right before its second stage;
- the sign-off configuration names bc_clk and core_clk as related clocks and budgets the shift-mode functional outputs at the 5 ns strobe of the SDC.

Run times per stage
-------------------

From the flow's logs at 8 threads (``Elapsed time`` of each step; the shift-mode hold repair and the ECO sessions from their log times):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
   * - Synthesis
     - 0:37
   * - Floorplan, pad ring, macros, taps, grid
     - 0:15
   * - Global placement with scan stitch
     - 1:44
   * - Repair and detailed placement
     - 4:10
   * - Clock tree and timing repair
     - 2:30
   * - Shift-mode hold repair
     - about 1
   * - Global routing and antenna repair
     - 3:44
   * - Detailed routing
     - 17:40
   * - Final report (base)
     - 2:26
   * - ECO, shift session
     - 3:38
   * - ECO, functional session
     - 7:01
   * - Final report and GDS (ECO variant)
     - 2:25
   * - Seal ring and fill
     - 5:23
   * - Sign-off (every check, extra DRC rules left out)
     - about 20

Flow results
------------

.. code-block:: text

   place: 29587 cells (25993 without buffers), 6499 scan flops, 39 latches, 610678 um2 of cells
   place: utilization 53.8% (cells and macros over the core)
   cts: bc_clk delayed by 7 buffers, its mean insertion +0.026 ns from core_clk's at the slow corner, -0.047 ns at the fast
   shift_hold: 70 hold buffers inserted
   route: 0 router violations after detailed routing
   final: clock core_clk  slow  5743 sinks, insertion 1.572 to 1.703 ns, mean 1.622, skew 0.131 ns, ..., inverted 262 at 2.890 to 3.056
   eco: shift_before: worst hold +0.052 ns; 0 cells new, resized or moved
   eco: func_before: worst setup +0.316 ns, worst hold +0.088 ns; repair_design: 2 fanout and 1 capacitance violations,
        6 buffers in 3 nets; no setup or hold violation; 6 cells new, resized or moved; 9 nets routed again
   eco: 0 router violations after routing, 1 antenna round
   final: clock core_clk  setup WNS  0.314 ns TNS     0.000 ns (0 failing), hold worst  0.343 ns slow,  0.088 ns fast

Sign-off
--------

The first run on this layout passed every check except for the rows of signoff/pending that no longer failed ("nothing fails under the pending row ...: remove the row"). The rows were removed and the run repeated (``signoff run signoff/ptt_chip.toml -D build=build/flow_b --record``, 24 minutes, which also wrote runs/signoff.csv):

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings (6 of 6), bench (20 of 20), antenna, grid, parasitics,
         electrical (19 of 19), equiv, slack (36 of 36), corners, coverage, macros, constrained, clocks (25 of 25),
         exceptions, sdc, gatesim (24 of 24), routing (6 of 6), power, mutants, ir, rtl, lvs (26 of 26), drc (3 of 3), goals
   N/A   frozen, rebuilt, levels, faults; record (16 figures written to runs/signoff.csv)
   SIGNOFF PASS ptt_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Slack per mode and corner from the sign-off run (``python3 scripts/slack_table.py``, which reads the run's timing folder; the DDR output ports are included, recovery and removal are not):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Setup misses
     - Worst hold (ns)
     - Hold misses
   * - func
     - slow_1p08V_125C
     - +0.106
     - 0.000
     - 0
     - +0.336
     - 0
   * - func
     - typ_1p20V_25C
     - +1.348
     - 0.000
     - 0
     - +0.179
     - 0
   * - func
     - fast_1p32V_m40C
     - +1.758
     - 0.000
     - 0
     - +0.090
     - 0
   * - shift
     - slow_1p08V_125C
     - +9.218
     - 0.000
     - 0
     - +0.278
     - 0
   * - shift
     - typ_1p20V_25C
     - +8.913
     - 0.000
     - 0
     - +0.138
     - 0
   * - shift
     - fast_1p32V_m40C
     - +8.749
     - 0.000
     - 0
     - +0.051
     - 0

Worst output hold of the DDR ports at the forwarded clocks' falling edge (a rising-edge launch): 0.575 ns at the slow corner (rdo_d[0]), 1.050 ns typical, 1.345 ns fast; worst output setup 1.779 ns at the slow corner (rdo_d[3]).

Figures: IR drop 1.18% on VDD (14.1 mV) and 0.92% on VSS (11.1 mV) against 2.5%; power 73.5 mW at the typical corner; 32,223 placed cells and 679,466 um2 of standard cells (sign-off's count); utilization 57.3%; 2.79 m of signal wire and 271,151 vias; 0 router violations; 0 nets over the antenna rule; LVS 26 of 26 items; DRC 3 of 3 items with 832 Pad.fR markers inside the bond pads noted and not counted, and the kit's extra rules not run; die 4092.00 x 1277.64 um (5,228,102.88 um2), core 3397.92 x 582.12 um.

The project's own checks (``make own-checks BUILD=build/flow_b``) all passed: scan shift through all four chains with every pattern intact; no unknown control output after reset; hold buffers and delay cells 0.19% of standard-cell area (77 hold buffers, 1,257 um2); utilization 53.8% placed and 57.3% final; 0 TopMetal2 spacing violations; insertion and skew at each corner:

.. list-table::
   :header-rows: 1

   * - Clock, slow / typical / fast
     - Insertion from its pad (ns)
     - Skew (ns)
   * - bc_clk
     - 1.666 / 1.061 / 0.729
     - 0.009 / 0.008 / 0.008
   * - core_clk (falling-edge registers set the insertion)
     - 3.056 / 2.285 / 1.799
     - rising 0.131 / 0.119 / 0.110; falling 0.167 / 0.140 / 0.122
   * - lnk_clk0 to lnk_clk3
     - 0.873 / 0.561 / 0.376 at most
     - 0.014 / 0.014 / 0.014 at most

core_clk minus bc_clk mean insertion: -0.040 ns slow, +0.007 ns typical, +0.014 ns fast; skew across both trees 0.131, 0.119 and 0.110 ns. Clock-path slew at most 0.352 ns (the SDC sets no clock-path limit).

Open
----

- The rising-edge DDR data hold at the falling forwarded edge, 0.575 ns at the slow corner, is below the 0.96 ns that the plan (section DDR outputs) keeps for the receiver pad's slower falling edge. Sign-off passes it against the 1.5 ns receiver hold. It stands in signoff/pending as ``ddr_fall_hold_margin``.
- The locked size bound (``cells = 62000``) is twice the requirements' plan; ``planned_cells_limit`` in signoff/pending.
