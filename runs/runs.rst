Run table
=========

One row for each run that reached a stage. Timing is at the slow corner (1.08 V, 125 C) with scan flops in and OCV and uncertainty applied; "ideal" means ideal clocks. Cells count every placed standard cell without fill or tap cells. Commit is the commit whose sources made the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - bench, first run (``bench_first_run.rst``)
     - 5bb7ac6
     - RTL testbench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - place 1 (``place_first.rst``)
     - ccaec6d
     - detailed placement
     - -4.70 (core_clk, ideal)
     - -1261.6
     - not run
     - 0 (trial global route)
     - not run
     - 29,355
     - 602,898
   * - place 2 (``place_repair.rst``)
     - e37173f
     - detailed placement
     - +0.006 (core_clk, ideal)
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 29,468
     - 607,064
   * - pilot (``route_pilot.rst``)
     - 415b39e
     - GDS with seal ring and fill
     - -1.52 (core_clk, extracted)
     - -3.05
     - +0.073 (fast)
     - 0
     - 0 router violations
     - see record
     - see record
   * - route 1 (``route_first.rst``)
     - ca8c134
     - GDS with seal ring and fill, whole sign-off
     - -1.50 (core_clk, sign-off, slow)
     - see record
     - +0.031 (flow, fast, core_clk); shift -0.90 (sign-off)
     - 0 (global route)
     - 0 router violations; deck DRC in the record
     - see record
     - 677,354
   * - route 2 (``route_second.rst``)
     - 860ec1d
     - GDS with seal ring and fill, whole sign-off
     - -0.366 (core_clk, sign-off, slow; 1 endpoint)
     - -0.366
     - func +0.060 (sign-off, fast); shift -0.073 (sign-off, fast; 6 endpoints)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 32,525
     - 687,231
   * - route 3 (``route_third.rst``)
     - 6f2985f
     - GDS with seal ring and fill after the ECO stage, whole sign-off
     - +0.106 (func, sign-off, slow)
     - 0
     - func +0.090, shift +0.051 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 32,223
     - 679,466
   * - route 4 (``route_fourth.rst``)
     - aa308f7
     - ECO stage again on the routing of route 3, GDS, whole sign-off
     - +0.106 (func, sign-off, slow)
     - 0
     - func +0.090, shift +0.051 (sign-off, fast); DDR falling-edge hold +1.158 (slow)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 32,234
     - 679,634
   * - release check (``route_fourth.rst``)
     - aa308f7
     - ``make signoff`` from a clean checkout: every stage, whole sign-off, own checks
     - +0.106 (func, sign-off, slow)
     - 0
     - func +0.090, shift +0.051 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed
     - 32,234
     - 679,634
   * - route 5 (``correlation.rst``)
     - 5a5d1a6
     - ECO stage at each corner's RC on the routing of route 3, GDS, whole sign-off
     - +0.096 (func, sign-off, slow)
     - 0
     - func +0.090, shift +0.051 (sign-off, fast); DDR falling-edge hold +1.157 (slow)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 32,257
     - 679,803
   * - release 1.0 (``release.rst``)
     - 04eab2e
     - ``make signoff`` with the release bars from a clean checkout: every stage, whole sign-off, own checks, views
     - +0.096 (func, sign-off, slow)
     - 0
     - func +0.090, shift +0.051 (sign-off, fast); DDR falling-edge hold +1.157 (slow)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 32,257
     - 679,803
   * - parity ECO, runs 1 to 4 (``eco_parity.rst``)
     - df2bb72 and later scripts
     - ECO on the release 1.0 database, routed; runs 2 to 4 signed off in part
     - +0.022, +0.060, +0.068 (func, sign-off, slow, runs 2 to 4)
     - 0
     - +0.050 to +0.051 (sign-off, fast)
     - n/a (incremental)
     - 0 router violations; run 1 filled over its fill
     - n/a
     - n/a
   * - parity ECO, run 5 (``eco_parity.rst``)
     - 9c91242
     - ECO on the release 1.0 database, GDS, whole sign-off of release 1.1 (record written)
     - +0.085 (func, sign-off, slow)
     - 0
     - func +0.092, shift +0.051 (sign-off, fast)
     - n/a (incremental)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 32,605
     - 684,589
   * - release 1.1 (``release_1_1.rst``)
     - 95eb2c2
     - ``make signoff`` with the release bars from a clean checkout: release 1.0, the ECO, both sign-offs, both sets of own checks
     - +0.085 (func, sign-off, slow)
     - 0
     - func +0.092, shift +0.051 (sign-off, fast); DDR falling-edge hold +1.157 (slow)
     - n/a (incremental)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 32,605
     - 684,589
   * - release 2.0 trial, clock tree (``release_2_0_trial.rst``)
     - 061eb71 to 5b54d2e
     - clock tree, four trees; placed power estimate 42.0 mW
     - +0.101 (core_clk, after repair, all four trees but the first)
     - 0
     - +0.030 (fast)
     - not run
     - not run
     - 27,617 placed
     - 538,915 placed
   * - release 2.0, staged build (``release_2_0.rst``)
     - 6aa7ff0 (flow), 8afa0a6 and ce39ad7 (sign-off)
     - GDS, whole sign-off (SIGNOFF PASS, record written) and own checks
     - +0.115 (func, sign-off, slow)
     - 0
     - func +0.061, shift +0.050 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 31,420
     - 644,564
   * - release 2.0 (``release_2_0.rst``)
     - ce39ad7
     - ``make signoff`` with the release bars from a clean checkout: flow, sign-off (SIGNOFF PASS, 30 passed), own checks, power breakdown
     - +0.115 (func, sign-off, slow)
     - 0
     - func +0.061, shift +0.050 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 31,420
     - 644,564
   * - release 2.1 trial, clock tree (``release_2_1_trial.rst``)
     - e5895cc to b112466
     - clock tree, nine trees (four flow runs); placed power estimate 41.10 mW
     - +0.300 (core_clk, after repair, chosen tree); -0.250 (``make trial-paths``, rebuilt branch alone)
     - 0 (flow's estimate)
     - +0.030 (fast)
     - not run
     - not run
     - not counted
     - 554,335 placed
   * - release 2.1, routed run 1 (``release_2_1.rst``)
     - e5895cc with the rebuilt gate branch, no delay stage
     - GDS, test sign-off (SIGNOFF FAIL, 28 passed: setup goal and record failed)
     - +0.109 (func, sign-off, slow)
     - 0
     - func +0.050, shift +0.050 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 33,002
     - 670,891
   * - release 2.1, staged build (``release_2_1.rst``)
     - b112466 (flow), 970f888 (sign-off)
     - GDS, whole sign-off (SIGNOFF PASS, 29 passed, record written), own checks, power breakdown
     - +0.350 (func, sign-off, slow)
     - 0
     - func +0.050, shift +0.050 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed (832 Pad.fR markers inside the bond pads noted)
     - 33,091
     - 671,945
   * - release 2.1, release run (``release_2_1.rst``, section Release run)
     - 3fe3c29 (clean clone, ``make signoff NUM_CORES=14 SIGNOFF_FLAGS=--record``), 49564b7 (``signoff run --release``)
     - GDS, whole sign-off (SIGNOFF PASS, 29 passed, record written), own checks, power breakdown, then the release bars on the same build
     - +0.367 (func, sign-off, slow)
     - 0
     - func +0.054, shift +0.053 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed
     - 33,056
     - 671,346
   * - release 2.1 rebuilt for release 2.2 (``release_2_2.rst``, section Release 2.1 reference)
     - e586b4f (clean clone, ``make gds NUM_CORES=14``), then ``signoff run signoff/ptt_chip.toml``
     - GDS, whole sign-off (SIGNOFF PASS, 30 passed), own checks, power breakdown; final database byte-identical to the release run's
     - +0.367 (func, sign-off, slow)
     - 0
     - func +0.054, shift +0.053 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed
     - 33,056
     - 671,346
   * - release 2.2, staged (``release_2_2.rst``)
     - d082d83's flow on the build above (``make veto-gds NUM_CORES=14``, ``signoff run signoff/ptt_chip_veto.toml --record``)
     - Metal-only change from spare cells, scratch routing of the changed nets (2 passes, 9 neighbours released), whole sign-off (SIGNOFF PASS, 30 passed, record written), own checks, power breakdown
     - +0.366 (func, sign-off, slow)
     - 0
     - func +0.057, shift +0.053 (sign-off, fast)
     - 0 (scratch global route)
     - 0 router violations; deck DRC passed
     - 33,056
     - 671,346
   * - release 2.1 rebuilt for the chain measurement (``release_2_3.rst``)
     - bbe4f17 (clean clone, ``make eco NUM_CORES=14``, lowest priority beside release 2.3)
     - Routed chip after the ECO; final database byte-identical to release 2.1's release run; chain hops and hold-buffer share measured
     - +0.367 (func, flow, slow)
     - 0
     - func +0.054, shift +0.053 (flow, fast)
     - 0 (global route)
     - 0 router violations
     - 33,056
     - 671,346
   * - release 2.3, release run (``release_2_3.rst``)
     - 4e43b2c (clean clone, ``make gds NUM_CORES=14``), ``make signoff SIGNOFF_FLAGS=--record`` at 5b0acc5, ``signoff run --release`` at c4db435
     - GDS, whole sign-off (SIGNOFF PASS, 30 passed, record written), own checks, power breakdown, release bars
     - +0.523 (func, sign-off, slow)
     - 0
     - func +0.054, shift +0.054 (sign-off, fast)
     - 0 (global route)
     - 0 router violations; deck DRC passed
     - 32,707
     - 666,280
