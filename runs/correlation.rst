Flow timing against sign-off
============================

On the routed chip of ``runs/route_fourth.rst`` the flow's last report gave ``core_clk`` setup +0.314 ns at the slow corner, and sign-off gave +0.106 ns. The ECO stage repaired against the flow's figure, so it saw about 0.2 ns more margin than the chip has.

Cause
-----

The worst sign-off path (``u_l1.tag_valid[2]`` to ``u_l1.derand_write_word[61]``) was timed again on the same database (``build/flow_c``, sha256 ``87bd14ae...``) in OpenROAD sessions that differed in one setting at a time. The cell and pad views, the SRAM views, the derates, the SDC, the propagated clocks and the clock reconvergence pessimism were the same in both tools, and the extraction was identical: the flow's ``6_final.spef`` and sign-off's SPEF files differ only in their date and in the ``*C_UNIT`` line of the header.

.. list-table::
   :header-rows: 1

   * - Session
     - Slack of the path (ns)
   * - Slow corner alone, the flow's SPEF (nominal capacitance)
     - +0.540
   * - Slow corner alone, capacitance unit 1.12 pF
     - +0.106, equal to sign-off
   * - Slow and fast corners, the flow's SPEF (as the flow's final report and the ECO)
     - +0.540; the worst path is then +0.314 at ``u_lbuf.g_memory[2]`` ``A_MEN``

Sign-off times the slow corner with the maximum RC and the fast corner with the minimum, which its SPEF files carry as a capacitance unit of 1.12 pF and 0.88 pF, against 1 pF at the typical corner. The flow extracted once with the kit's OpenRCX rules and read that nominal extraction into both corners. The capacitance alone moved the worst slow-corner path by 0.43 ns, because its buffer chain drives up to 305 fF of wire with ``buf_1`` and ``buf_2`` cells. The loaded corners and the generated clocks make no difference for register paths. They do for the forwarded-clock outputs, which read -2.07 ns of setup and -2.48 ns of hold with both corners in one session, and pass with one corner loaded, as the ECO stage already notes.

Fix
---

``flow/rc_corners.tcl`` writes a copy of the nominal SPEF for each corner with sign-off's capacitance unit and reads it into that corner. The ECO sessions, the final report and the clock report (``scripts/clock_report.tcl``) use it. The flow's last timing report is now ``make flow-timing``, which runs ``scripts/flow_timing.tcl`` once per mode and corner, each session with only that corner loaded and the committed SDC, as sign-off does. ``make correlation`` compares it with sign-off's ``report.json`` and fails when a figure differs by more than 25 ps, when a figure is missing, or when sign-off read another database. ``make correlation-bad`` shows it failing on a table whose setup slack was raised by 0.1 ns. The wire parasitics of the placement, clock tree and global routing stages (``flow/route_rc.tcl``) keep the 1.12 factor at both corners; they are estimates and do not reach the final report.

Before and after
----------------

Before: the flow's view of the route 4 database, the slow and fast corners in one session on the nominal extraction (``scripts/correlation_probe.tcl``, the view of the ECO stage and the final report of ``runs/route_fourth.rst``). The typical corner was not timed by the flow. Register paths only; the forwarded-clock outputs are given in the text above.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, flow (ns)
     - Setup, sign-off (ns)
     - Hold, flow (ns)
     - Hold, sign-off (ns)
   * - func
     - slow
     - +0.314
     - +0.106
     - +0.343
     - +0.336
   * - func
     - typ
     - not timed
     - +1.348
     - not timed
     - +0.179
   * - func
     - fast
     - +1.756
     - +1.758
     - +0.088
     - +0.090
   * - shift
     - slow
     - +9.221
     - +9.218
     - +0.280
     - +0.278
   * - shift
     - typ
     - not timed
     - +8.913
     - not timed
     - +0.138
   * - shift
     - fast
     - +8.718
     - +8.749
     - +0.053
     - +0.051

After, on the same database: ``make flow-timing`` followed by ``make correlation`` against the sign-off run of ``runs/route_fourth.rst`` agreed in every mode and corner to 0.1 ps (largest difference 0.000 ns).

After, on a new ECO: the ECO stage was run again with the corner RC on the routing of ``runs/route_third.rst`` (``build/flow_d``, a copy of ``build/flow_c`` without its ECO results; commit 5a5d1a6). The functional session now saw the slow-corner setup that sign-off sees (+0.107 ns before repair, against +0.316 ns with the nominal extraction) and more slew and capacitance misses at the slow corner's RC, so it changed 31 cells where the earlier ECO changed 16. The shift session changed none. Sign-off of that chip (``signoff run signoff/ptt_chip.toml -D build=build/flow_d --record``) gave SIGNOFF PASS, and ``make correlation`` gave:

.. code-block:: text

   =====  ======  ===========  ===============  ==========  ==========  ==============  ==========
   Mode   Corner  Setup, flow  Setup, sign-off  Difference  Hold, flow  Hold, sign-off  Difference
   =====  ======  ===========  ===============  ==========  ==========  ==============  ==========
   func   slow    +0.096       +0.096           -0.000      +0.336      +0.336          -0.000
   func   typ     +1.347       +1.347           -0.000      +0.179      +0.179          -0.000
   func   fast    +1.759       +1.759           +0.000      +0.090      +0.090          +0.000
   shift  slow    +9.217       +9.217           -0.000      +0.278      +0.278          +0.000
   shift  typ     +8.912       +8.912           +0.000      +0.138      +0.138          -0.000
   shift  fast    +8.748       +8.748           -0.000      +0.051      +0.051          -0.000
   =====  ======  ===========  ===============  ==========  ==========  ==============  ==========
   PASS correlation: the flow is within 0.000 ns of sign-off in every mode and corner

The functional slow-corner setup is 10 ps lower than on route 4 (+0.096 against +0.106 ns). The ECO's 17 new buffers and their rerouted nets moved the worst path; every figure keeps its sign, and no target moved. ``make correlation-bad`` failed as it should (``FAIL correlation: the flow differs from sign-off by 0.100 ns, over 0.025 ns``).

The flow's own final report (``final:`` lines) still loads the slow and fast corners in one session, now each at its own RC. Its register figures match sign-off's, but the forwarded-clock outputs still read -2.15 ns of setup there, for the reason given above, and only ``make flow-timing`` and ``make ddr-margin`` time them.
