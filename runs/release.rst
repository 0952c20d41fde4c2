Release 1.0
===========

Release 1.0 of ``ptt_chip`` is commit 04eab2e. Its chip is that of ``runs/correlation.rst``: the routing of ``runs/route_third.rst`` with the ECO stage run at each corner's RC.

Run
---

Commit 04eab2e was cloned into a fresh folder, with no ``build`` folder and an empty HOME, and these commands were run at 8 threads:

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release
   make views views-check NUM_CORES=8
   make worst-paths output-pads ddr-margin
   make picture-routed

``make signoff`` rebuilt every stage from synthesis to the sealed GDS, ran ``signoff run signoff/ptt_chip.toml -D build=build/flow --release`` and then the own checks. It took 96 minutes; the views and the reports took 4 more.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min:s)
   * - Synthesis
     - 0:53
   * - Floorplan, macros, taps and power grid
     - 0:25
   * - Global placement with the scan stitch
     - 1:59
   * - Repair and detailed placement
     - 4:30
   * - Clock tree and shift-mode hold repair
     - about 4
   * - Global route
     - 4:07
   * - Detailed route
     - 20:55
   * - Final report
     - 3:16
   * - ECO shift and functional sessions, final report and GDS of the ECO variant, flow timing
     - about 22 (5, 13, 4 and 0.3)
   * - Seal ring and fill
     - about 3
   * - Sign-off, every group
     - about 25 (DRC 20.7 and LVS 17.6 of that, side by side)

CI (``.ci/run`` on a clean clone of the same commit with an empty HOME) ran alongside and passed in 13 min 36 s, so the stage times are somewhat longer than on an idle machine.

Sign-off
--------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 104 s
   PASS  clocks       25 of 25 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 576 s
   PASS  ir           2 of 2 items passed, 591 s
   PASS  lvs          26 of 26 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 1242 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ptt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every group passed with the release bars, in both modes and at the slow, typical and fast corners, and signoff/pending is empty. The goals include ``die_area_um2`` (5,228,102.88 um2, at most 5,228,103). The record check compared the run's 18 recorded figures with ``runs/signoff.csv``, which the sign-off run of ``runs/correlation.rst`` wrote, and every one agreed. DRC passed without the kit's extra rules, and its 832 Pad.fR markers lie inside the kit's bond pads, where a bond pad meets its I/O cell, and are not counted.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - func
     - slow_1p08V_125C
     - +0.096
     - 0.000
     - +0.336
   * - func
     - typ_1p20V_25C
     - +1.347
     - 0.000
     - +0.179
   * - func
     - fast_1p32V_m40C
     - +1.759
     - 0.000
     - +0.090
   * - shift
     - slow_1p08V_125C
     - +9.217
     - 0.000
     - +0.278
   * - shift
     - typ_1p20V_25C
     - +8.912
     - 0.000
     - +0.138
   * - shift
     - fast_1p32V_m40C
     - +8.748
     - 0.000
     - +0.051

Other figures of the run: 32,257 placed cells and 679,803 um2 of standard cells, utilization 53.8% placed and 57.3% routed, 2.79 m of signal wire and 271,264 vias, 0 router violations, 0 nets over the antenna rule, power 73.5 mW (``test=workload``, typical corner), static IR drop 1.18% on VDD and 0.92% on VSS, mutants 100% of the first draw and 95% of the control draw, and coverage 99.4% of lines and 98.2% of branches.

Own checks and reports
----------------------

The own checks passed (``own-checks: PASS``, ``make signoff: passed``):

.. code-block:: text

   scan_shift: 6538 of 6538 scan flops and lockup latches on the chains, 1419 reset nets
   xcheck: PASS
   clock-report: PASS
   hold_share: 77 hold buffers and 10 other delay cells, 1421 um2 of 679803 um2 of standard cells
   PASS placed: utilization 53.8% of the core
   PASS final: utilization 57.3% of the core
   PASS TM2.bR violations: 0 (limit 0)
   PASS correlation: the flow is within 0.000 ns of sign-off in every mode and corner

The clock figures are those of the README. The ``make ddr-margin`` lines equal those of ``doc/integration.rst``, and the worst-path tables and the pad tables equal those of ``runs/worst_paths.rst`` and ``runs/output_pads.rst`` line for line, apart from the build folder's name.

The release database is the same file as that of ``runs/correlation.rst``: ``6_final.odb`` has sha256 ``26e7fa127fb6074175e48860fa3a9a98bdb404a36292cc0f9ae83ec1108ba35c`` in both builds. The sealed GDS files differ only in the time stamps of their library and structure headers (373 records). Every other byte is equal.

Views
-----

``make views-check`` passed with 0 failures. Each view, in ``build/flow/views`` of the release checkout:

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
   * - ``ptt_chip.gds``
     - 99,087,594 (sha256 825a8ad5..., equal to the sealed GDS that sign-off read)
   * - ``ptt_chip.lef``
     - 337,317
   * - ``ptt_chip.v``, ``ptt_chip_pg.v``
     - 5,148,354 and 6,118,978
   * - ``ptt_chip_slow.spef``, ``_typ``, ``_fast``
     - 41,831,230, 41,831,229 and 41,831,230
   * - ``ptt_chip_func.sdc``, ``ptt_chip_shift.sdc``
     - 20,779 and 13,433
   * - ``ptt_chip_func_{slow,typ,fast}.lib``
     - 48,240, 48,243 and 48,245
   * - ``ptt_chip_shift_{slow,typ,fast}.lib``
     - 49,002, 49,000 and 49,002
   * - ``pinout.csv``
     - 4,893, equal to ``doc/pinout.csv``

.. code-block:: text

   PASS lef: 73 of 73 bond pads carry a TopMetal2 pin of their signal at their centre
   PASS lef: 0 TopMetal2 obstructions over a bond pad opening
   PASS timing func slow: setup +0.0961 ns, sign-off +0.0961 ns, -0.0 ps (limit 10 ps)
   PASS timing func slow: hold +0.3356 ns, sign-off +0.3356 ns, +0.0 ps (limit 10 ps)
   PASS netlist: ptt_chip_pg.v links with 32256 instances (ptt_chip.v 32256), 61 ports, supply ports IOVDD, IOVSS, VDD, VSS
   views_check: PASS, 0 failures

The other figures of the read-back are those of ``runs/views.rst``.

Extra DRC rules
---------------

``make drc-extra BUILD=build/flow_d NUM_CORES=2`` ran sign-off's DRC with the kit's extra rules on the sealed GDS of ``runs/correlation.rst``, which equals the release GDS apart from its time stamps. Its configuration is ``signoff/ptt_chip.toml`` with ``extra_rules = true`` and its own output folder. It is not part of the verdict. It started at 04:11 and did not finish. Its density, well, front-end and back-end parts had ended by 04:40. Its extra-rules part (the kit's ``sg13g2_maximal.drc``, flat, one thread) was still running at 08:00, after 3 h 49 min and 224 CPU minutes, and the run was then stopped. No result of the extra rules is therefore available.

Not run
-------

A sign-off run with the release bars on the staged build of ``runs/correlation.rst`` (``build/flow_d``) was not made; the release run above replaces it. The extra DRC rules are outside the verdict, as stated above.
