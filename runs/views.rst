Hand-off views of the signed-off chip
=====================================

The hand-off views of ``doc/integration.rst`` were made from the chip of ``runs/correlation.rst``, with the ECO run at the corner RC. Its database is ``build/flow_d/results/ihp-sg13g2/ptt_chip/eco/6_final.odb`` (sha256 26e7fa12…) and its sealed GDS ``6_final_sealed.gds`` (3d44486b…), the two files whose digests sign-off's ``build/signoff/ptt_chip/report.json`` records. The sources were those of commit 04eab2e. This run was made on ``build/flow_d``. The views will be rebuilt in the release checkout and compared in ``runs/release.rst``.

You make and check the views with::

    make views BUILD=build/flow_d
    make views-check BUILD=build/flow_d
    make views-check-bad BUILD=build/flow_d
    make pinout BUILD=build/flow_d

Each view is written by one OpenROAD session at 4 threads, and the six timing models run three at a time. The session logs are in ``build/flow_d/views/logs``. The read-back (``build/flow_d/views/check/views_check.log``, ``build/logs_s/views_d.log``) took 8 to 11 s for each timing session and a second or less for the LEF, the netlist and each timing model. A second ``make views`` with unchanged inputs does nothing, since each view hangs on a stamp of the database and GDS.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow_d/views``
     - Bytes
     - Made by
     - Read back by
   * - GDS
     - ``ptt_chip.gds``
     - 99,087,594
     - copy of ``6_final_sealed.gds``, sha256 compared
     - KLayout: one top cell ``ptt_chip``, 372 cells, 58 layers, 4092.000 x 1277.640 um
   * - LEF
     - ``ptt_chip.lef``
     - 337,317
     - ``write_abstract_lef``, then ``scripts/views/abstract_pins.py`` for the TopMetal2 pins
     - OpenROAD with the kit's technology LEF
   * - Netlist
     - ``ptt_chip.v``
     - 5,148,354
     - ``write_verilog``, the flow's physical-only cells left out
     - OpenSTA, linked and timed
   * - Netlist with supplies
     - ``ptt_chip_pg.v``
     - 6,118,978
     - ``write_verilog -include_pwr_gnd``
     - OpenSTA, linked: 32,256 instances, as ``ptt_chip.v``
   * - SPEF
     - ``ptt_chip_slow.spef``, ``_typ``, ``_fast``
     - 41,831,230 / 41,831,229 / 41,831,230
     - OpenRCX with the kit's rules, then ``write_corner_spef`` (1.12, 1.0, 0.88)
     - OpenSTA with the netlist
   * - SDC
     - ``ptt_chip_func.sdc``, ``ptt_chip_shift.sdc``
     - 20,779 / 13,433
     - ``write_sdc`` after the committed SDC with ``::clock_tree_built``
     - OpenSTA with the netlist
   * - Liberty
     - ``ptt_chip_MODE_CORNER.lib``, six files
     - 48,240 to 49,002
     - ``write_timing_model``, one corner per session
     - OpenSTA, a wrapper netlist around ``ptt_chip``
   * - Pinout
     - ``doc/pinout.csv`` (committed), ``pinout.csv``
     - 4,893
     - ``scripts/views/pinout.tcl`` on the database
     - compared with the database's and with the LEF pins

The netlist equals the flow's own ``6_final.v``. The three SPEF files equal sign-off's ``parasitics/*.spef`` line for line apart from ``*DATE``; the typical one writes ``*C_UNIT 1.0 PF`` where sign-off's keeps ``1 PF``. The SDC files hold the same commands as sign-off's ``effective.sdc`` of each mode; sign-off writes the 5 pF board load as 5000 in fF. Neither SDC sets a driving cell on a clock port: the board drive is ``set_input_transition 1.0`` on every input.

The LEF macro is 4092 x 1277.64 um, class BLOCK, with 61 pins: the 57 signal ports and the supplies ``VDD`` (5 bond pads), ``VSS`` (5), ``IOVDD`` (3) and ``IOVSS`` (3), as the pad ring names them. Each of the 73 bond pads of the pinout has a 70 x 70 um pin of its signal at its centre on two layers, on Metal5, where the pad ring puts the port pins under the bond pads, and on TopMetal2 over the bond pad opening (146 pin shapes in all). ``write_abstract_lef`` gives only the Metal5 pins and covers TopMetal2 with obstructions. ``scripts/views/abstract_pins.py``, called from ``scripts/views/abstract.tcl``, adds the TopMetal2 shapes and cuts the 73 openings out of the 21 TopMetal2 obstruction shapes (``build/flow_d/views/logs/abstract.log``). The read-back found a TopMetal2 pin on all 73 bond pads and no TopMetal2 obstruction over an opening.

Timing read-back
----------------

OpenSTA read ``ptt_chip.v``, each mode's SDC view and each corner's SPEF, one mode and corner per session. The check fails when a figure is more than 10 ps from sign-off's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Sign-off setup (ns)
     - Hold (ns)
     - Sign-off hold (ns)
   * - func
     - slow
     - +0.0961
     - +0.0961
     - +0.3356
     - +0.3356
   * - func
     - typ
     - +1.3477
     - +1.3474
     - +0.1786
     - +0.1786
   * - func
     - fast
     - +1.7611
     - +1.7591
     - +0.0902
     - +0.0902
   * - shift
     - slow
     - +9.2196
     - +9.2167
     - +0.2784
     - +0.2784
   * - shift
     - typ
     - +8.9137
     - +8.9119
     - +0.1384
     - +0.1384
   * - shift
     - fast
     - +8.7493
     - +8.7480
     - +0.0514
     - +0.0514

The netlist leaves out the 80 antenna diodes, as the flow's ``6_final.v`` does, so their pins in the SPEF are not found and their load is lost: setup reads up to 2.8 ps better than sign-off. Read from the database with sign-off's SPEF and the committed SDC, shift mode at the slow corner gives sign-off's +9.2167 ns exactly (``make worst-paths``, ``runs/worst_paths.rst``).

Timing models
-------------

Each model was loaded in OpenSTA under a wrapper that instantiates ``ptt_chip``, with the clocks of the mode's SDC view propagated, 1 ns input transition, 5 pF load and zero port delays. Clock-to-output is the latest and earliest output over each bus, per launching clock edge, in ns. Setup and hold are the worst over the bus. The models hold underated delays: ``trg_d[0]`` launched at the rising edge of ``core_clk`` takes 6.446 ns at the slow corner, which with the SDC's 1.05 late derate is the netlist's 6.77 ns.

.. list-table:: Functional mode
   :header-rows: 1

   * - Corner
     - trg_d from core_clk rise / fall
     - rdo_d from core_clk rise / fall
     - lnk_d setup / hold at lnk_clk
     - ctl_d setup / hold at bc_clk
   * - slow
     - 6.293-6.678 / 6.806-7.050
     - 6.302-6.734 / 6.821-7.300
     - 0.954 / 0.470
     - 0.611 / 1.045
   * - typ
     - 3.669-4.098 / 4.290-4.636
     - 3.659-4.135 / 4.281-4.784
     - 0.857 / 0.302
     - 0.609 / 0.661
   * - fast
     - 2.421-2.811 / 3.047-3.398
     - 2.399-2.848 / 3.035-3.494
     - 0.774 / 0.200
     - 0.575 / 0.453

.. list-table:: Scan shift mode, against scan_clk on the bc_clk pin
   :header-rows: 1

   * - Corner
     - trg_d rise / fall
     - rdo_d rise / fall
     - scan_out rise
     - scan_in setup / hold
   * - slow
     - 6.769-7.154 / 7.279-7.523
     - 6.778-7.210 / 7.294-7.773
     - 5.529-6.842
     - -0.976 / 2.924
   * - typ
     - 3.963-4.391 / 4.589-4.936
     - 3.952-4.428 / 4.580-5.083
     - 3.181-4.169
     - -0.605 / 2.144
   * - fast
     - 2.621-3.010 / 3.249-3.601
     - 2.599-3.048 / 3.238-3.697
     - 2.092-2.825
     - -0.400 / 1.659

Every clock-to-output falls from slow to typical to fast in both modes, which the read-back requires: a model written with the slow corner still loaded would fail it.

Bad input
---------

``make views-check-bad`` links the good views into ``build/flow_d/views_bad``, cuts the LEF off inside its pins (at 8,446 of 337,317 characters) and replaces the slow SPEF with one of another design (``tests/cases/make_bad_views.py``). The read-back failed on both (``build/logs_s/views_bad_d.log``):

.. code-block:: text

   FAIL lef: the session failed ([ERROR ODB-0292] LEF data from build/flow_d/views_bad/ptt_chip.lef is discarded due to errors), see build/flow_d/views_bad/check/lef.log
   FAIL spef slow: design 'ptt_bench_top', *C_UNIT 1.12 PF (expected 1.12 PF)
   FAIL spef slow: func: 7 SPEF names not in the netlist, 7 of them not antenna diodes: net_stage1, net_stage2, net_stage3
   FAIL timing func slow: setup +0.9769 ns, sign-off +0.0961 ns, +880.8 ps (limit 10 ps)
   FAIL timing func slow: hold +0.3185 ns, sign-off +0.3356 ns, -17.1 ps (limit 10 ps)
   FAIL spef slow: shift: 7 SPEF names not in the netlist, 7 of them not antenna diodes: net_stage1, net_stage2, net_stage3
   FAIL timing shift slow: hold +0.2952 ns, sign-off +0.2784 ns, +16.8 ps (limit 10 ps)
   views-check-bad: the read-back failed as it should

Limits of the views
-------------------

- ``write_abstract_lef`` covers every layer with obstructions, and ``scripts/views/abstract_pins.py`` opens only TopMetal2, over the 73 bond pads, where the pins lie free of obstructions. The Metal5 pins and every layer below TopMetal2 stay under obstructions. The abstract serves floorplanning and bonding, with the outline, the bond pad places and the pins to bond to. It is not meant for routing into the die.
- ``write_timing_model`` puts the forwarded clock outputs ``trg_clk`` and ``rdo_clk`` in functional mode against their own generated clocks, which OpenSTA drops with warning 1212. The model therefore has no arc from ``core_clk`` to the forwarded clocks; take the DDR output budget from the netlist, the SPEF and the SDC views. The supply pins appear as plain inputs without ``pg_pin``.
- The kit's cell Liberty and Verilog models have no supply pins, so a timer warns on every cell supply connection of ``ptt_chip_pg.v``. Use it where the supply connections matter, as in a netlist comparison; time with ``ptt_chip.v``.
