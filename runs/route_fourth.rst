Fourth routed chip: DDR hold margin at the falling edge
=======================================================

The ECO stage of ``runs/route_third.rst`` was run again on the same routed database with the sources of commit aa308f7, which delay each DDR data bit's rising-edge launch by one ``sg13g2_dlygate4sd3_1`` ahead of its XOR (``flow/eco.tcl``; plan, section DDR outputs). The base flow's results of ``build/flow_b`` were copied to ``build/flow_c``, and there the steps of ``make eco gds`` were run: the two ECO sessions, the final report and GDS of the ECO variant, and the seal ring and fill. The whole sign-off was then run on it (``signoff run signoff/ptt_chip.toml -D build=build/flow_c --record``).

Run times at 8 threads: ECO shift session 3:36, functional session 8:16, final report and GDS 3:19, seal ring and fill 5:59.

.. code-block:: text

   eco: shift_before: worst hold +0.052 ns; 0 cells new, resized or moved
   eco: 10 DDR data bits delayed at their rising-edge launch
   eco: 16 cells new, resized or moved; 29 nets to route again
   eco: 0 router violations after routing, 1 antenna rounds
   final: clock rdo_clk   ... hold worst  1.107 ns slow
   final: clock trg_clk   ... hold worst  1.106 ns slow

DDR output margins from the sign-off run, worst over trg_d and rdo_d:

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold at the falling forwarded edge (ns)
     - Worst output setup (ns)
   * - slow_1p08V_125C
     - 1.158 (was 0.575)
     - 1.212, rising-edge launch at the rising edge (was 1.779, set by a falling-edge launch)
   * - typ_1p20V_25C
     - 1.421 (was 1.050)
     - 1.744
   * - fast_1p32V_m40C
     - 1.598 (was 1.345)
     - 1.991

Both exceed the 0.96 ns that the plan keeps for the receiver pad's slower falling edge, at the falling edge for hold and at the rising edge for setup.

Slack per mode and corner (``python3 scripts/slack_table.py``; the register paths are unchanged from ``runs/route_third.rst``):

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

Own checks (``make own-checks BUILD=build/flow_c``): all passed; hold buffers and delay cells 0.21% of standard-cell area (77 hold buffers and 10 delay cells, 1,421 um2); insertion, skew, utilization and TopMetal2 spacing as in ``runs/route_third.rst``.

Sign-off
--------

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings, bench, antenna, grid, parasitics, electrical, equiv,
         slack (36 of 36), corners, coverage, macros, constrained, clocks, exceptions, sdc, gatesim, routing,
         power, mutants, ir, rtl, lvs (26 of 26, 807 s), drc (3 of 3, 958 s), goals
   N/A   frozen, rebuilt, levels, faults; record (16 figures written to runs/signoff.csv)
   SIGNOFF PASS ptt_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures: IR drop 1.178% on VDD (14.1 mV) and 0.923% on VSS (11.1 mV) against 2.5%; power 73.5 mW; 32,234 placed cells and 679,634 um2 of standard cells; utilization 57.3%; 2.79 m of signal wire and 271,208 vias; 0 router violations; 0 nets over the antenna rule; DRC with the kit's extra rules not run and 832 Pad.fR markers inside the bond pads noted and not counted; die 4092.00 x 1277.64 um.

With this the plan's DDR margin is met and ``ddr_fall_hold_margin`` leaves signoff/pending.

Rebuild from a clean checkout
-----------------------------

``make signoff NUM_CORES=8`` was then run in a fresh clone of commit aa308f7 with an empty HOME and an empty build folder. It rebuilt every stage from synthesis to the sealed GDS, ran the whole sign-off and the own checks, and passed in 1 h 24 min:

.. code-block:: text

   SIGNOFF PASS ptt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   figures: ... cell_area_um2=6.7963e+05 wire_length_um=2.7899e+06 power_mw=73.501 setup_slack_ns=0.10647 hold_slack_ns=0.05143 ...
   own-checks: PASS
   make signoff: passed

The placement, clock-tree and ECO lines of its log equal those of ``build/flow_b`` and ``build/flow_c``, and its figures equal the recorded ones of this run, so the staged results above are what ``make signoff`` makes.
