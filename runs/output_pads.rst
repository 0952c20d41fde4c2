Output pads at the 5 pF board load
==================================

Every output port carries the board load of 5.0 pF (``set_load 5.0`` in both SDC files). All 16 output pads (``trg_d[5:0]``, ``trg_clk``, ``rdo_d[3:0]``, ``rdo_clk``, ``scan_out[3:0]``) are ``sg13g2_IOPadOut16mA``. Their delay and output slew at that load were measured on the database of sign-off folder ``build/signoff/ptt_chip`` (``build/flow_d/results/ihp-sg13g2/ptt_chip/eco/6_final.odb``, sha256 ``26e7fa127fb6074175e48860fa3a9a98bdb404a36292cc0f9ae83ec1108ba35c``), and so were the figures that ``sg13g2_IOPadOut30mA`` would give in their place. This is the chip of ``runs/correlation.rst``, with the ECO run at the corner RC. It was later rebuilt from a clean checkout for release 1.0 (``runs/release.rst``), and its database is expected to be the same. The release run's database hash is compared in ``runs/release.rst``. The command was ``make output-pads SIGNOFF_OUT=build/signoff/ptt_chip`` (``paths.mk``, ``scripts/pad_timing.tcl``, log ``build/logs_s/paths_d.log``): one OpenROAD session per corner at 4 threads, about 14 to 15 s each by the times of their files in ``build/h_paths/pads``.

Each session loads sign-off's database, the corner's SPEF and Liberty and the ``func`` constraints in the same way as ``scripts/worst_paths.tcl``, and it fails unless its worst setup and hold slack equal sign-off's figures within 0.5 ps (they did at all three corners, for example ``worst setup slack 1.347431 ns, sign-off 1.347431 ns`` at the typical corner). For each pad, the timer's ``report_dcalc`` of the ``c2p`` to ``pad`` arc gives the delay and slew at the design's input slew on ``c2p`` and the 5 pF load. The session then looks both up again in the pad's own Liberty tables and fails on a difference above 0.5 ps. For the 30 mA figures, every output pad was changed to ``sg13g2_IOPadOut30mA`` with ``replace_cell`` in the same session, which writes nothing back, and measured and checked the same way. The figures are table values without the SDC's 5% derate. Slews are 10% to 90%, as the pad library defines them; the timer shows 0.75 times these values at the ports, in the 20% to 80% of the standard cells. The ``scan_out`` pads are timed with the ``func`` constraints too, so their ``c2p`` slews are those of that mode.

Pad library figures
-------------------

Read from ``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_*.lib`` (``build/h_paths/pads/liberty_*.tsv``):

=========================  ===================  ====================  ====================  ========================
Corner (pad library)       Drive current (mA)   max_capacitance (pF)  Load index (pF)       5 pF against the limit
=========================  ===================  ====================  ====================  ========================
slow, 1.08 V / 3.0 V       16 / 30              2.095 / 2.628         1-15 / 2-30           above for both
typ, 1.2 V / 3.3 V         16 / 30              4.213 / 4.532         1-15 / 2-30           above for both
fast, 1.32 V / 3.6 V       16 / 30              6.496 / 9.694         1-15 / 2-30           below for both
=========================  ===================  ====================  ====================  ========================

Each pair is 16 mA / 30 mA pad. The 5 pF load is above the capacitance limit of both pads at the slow and typical corners and below it at the fast corner. Sign-off's own reports agree. ``timing/func/slow_1p08V_125C/max_capacitance.rpt`` and the typical one list the 12 ``trg`` and ``rdo`` pad pins, the ``shift`` ones at the same two corners list all 16, the ``scan_out`` pads included, and the fast reports of both modes list none. The load lies inside the delay tables of both pads, and sign-off's electrical check does not count these pins ("16 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged"; ``[[timing.macro_pin]]`` in ``signoff/ptt_chip.toml``).

Delay and slew at 5 pF
----------------------

``sg13g2_IOPadOut16mA``, as built (``build/h_paths/pads/pads_*.tsv``; a range covers the bits of a bus):

========  ======  ===============  ===============  ==============  ==============  =============
Pads      Corner  Delay rise (ns)  Delay fall (ns)  Slew rise (ns)  Slew fall (ns)  c2p slew (ns)
========  ======  ===============  ===============  ==============  ==============  =============
trg_d     slow    3.39-3.40        3.25             2.08            2.02            0.07-0.08
          typ     2.02             1.74             1.37            1.30            0.04-0.05
          fast    1.42             1.12             0.98            0.94            0.03-0.04
trg_clk   slow    3.41             3.25             2.08            2.02            0.10-0.12
          typ     2.03             1.74             1.37            1.31            0.07-0.08
          fast    1.43             1.12             0.98            0.94            0.05-0.06
rdo_d     slow    3.41-3.48        3.25-3.26        2.08            2.02            0.11-0.29
          typ     2.03-2.09        1.74-1.76        1.37            1.31            0.07-0.21
          fast    1.43-1.47        1.13-1.14        0.98            0.94            0.05-0.18
rdo_clk   slow    3.50             3.26             2.08            2.02            0.29-0.34
          typ     2.09             1.76             1.37            1.31            0.18-0.21
          fast    1.46             1.14             0.98            0.94            0.13-0.15
scan_out  slow    3.55-3.73        3.27-3.30        2.08            2.02            0.36-0.79
          typ     2.12-2.22        1.76-1.78        1.37            1.31            0.23-0.49
          fast    1.48-1.53        1.14-1.15        0.98            0.94            0.16-0.31
========  ======  ===============  ===============  ==============  ==============  =============

``sg13g2_IOPadOut30mA`` in their place, what-if:

========  ======  ===============  ===============  ==============  ==============  =============
Pads      Corner  Delay rise (ns)  Delay fall (ns)  Slew rise (ns)  Slew fall (ns)  c2p slew (ns)
========  ======  ===============  ===============  ==============  ==============  =============
trg_d     slow    3.53             3.44             1.55            1.85            0.07-0.08
          typ     2.14             1.88             1.04            1.24            0.04-0.05
          fast    1.53             1.23             0.77            0.92            0.03-0.04
trg_clk   slow    3.55             3.44             1.55            1.85            0.10-0.12
          typ     2.15             1.88             1.04            1.24            0.07-0.08
          fast    1.54             1.23             0.77            0.92            0.05-0.06
rdo_d     slow    3.55-3.62        3.44-3.45        1.55            1.85            0.11-0.29
          typ     2.15-2.21        1.88-1.90        1.04            1.24            0.07-0.21
          fast    1.54-1.59        1.23-1.25        0.77            0.92            0.05-0.18
rdo_clk   slow    3.64             3.45             1.55            1.85            0.29-0.34
          typ     2.21             1.89             1.04            1.24            0.18-0.21
          fast    1.57             1.24             0.77            0.92            0.13-0.15
scan_out  slow    3.69-3.87        3.46-3.49        1.55            1.85            0.36-0.79
          typ     2.24-2.34        1.90-1.92        1.04            1.24            0.23-0.49
          fast    1.59-1.64        1.24-1.25        0.77            0.92            0.16-0.31
========  ======  ===============  ===============  ==============  ==============  =============

At 5 pF the 30 mA pad is slower than the 16 mA pad at every corner, by 0.135 to 0.138 ns rising and 0.188 to 0.191 ns falling at the slow corner, and by 0.104 to 0.113 ns at the fast corner. Its edges are faster: 1.55 against 2.08 ns rising and 1.85 against 2.02 ns falling at the slow corner, and 0.77 against 0.98 ns rising at the fast corner. Within a group the pads differ by as much with either pad type. The rising delay of ``rdo_clk`` lies 0.02 to 0.09 ns above the ``rdo_d`` pads with both types, because its ``c2p`` input is slower, and the ``trg`` pads lie within 0.02 ns of each other. The DDR margins, which compare data pads with their clock pad, would therefore not gain from the change.

Why 16 mA
---------

The 30 mA pad buys no delay at this load, as the tables above show. What it would change is the current drawn from the pad supply, and the ring has few pad supply pads to carry it. Counted from the database (``build/h_paths/pads/ring.tsv``):

======  ============  ==========  ===================  ==================================
Edge    Output pads   Input pads  iovdd / iovss pads   Nearest iovdd / iovss to an output
======  ============  ==========  ===================  ==================================
south   7 (trg)       28          2 / 2                162-402 / 81-321 um
north   5 (rdo)       6           1 / 1                162-482 / 81-401 um
east    4 (scan_out)  0           0 / 0                2,027-2,539 / 2,108-2,620 um
west    0             7           0 / 0
======  ============  ==========  ===================  ==================================

The 16 output pads share 3 ``iovdd`` and 3 ``iovss`` pads, about 5 outputs per pair. On the south edge, the six ``trg_d`` pads change together at each BC boundary and half a BC later (plan, section DDR outputs), between two pairs; on the north edge, the four ``rdo_d`` pads change together beside a single pair; the ``scan_out`` pads have no pad supply on their edge and are fed around the south-east corner.

The kit's drive simulation of the output cells (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/doc/DriveStrengthSim.html``) gives 16.0 mA sink and source for the 16 mA pad and 30.0 mA for the 30 mA pad in the nominal corner, and 24.5 / 25.5 mA against 46.0 / 47.8 mA (sink / source) in its fast corner. The current that charges the 5 pF load during an edge can be estimated from the measured slews as C x 0.8 x VIOVDD / slew: at the fast corner (3.6 V) that is 14.7 mA over 0.98 ns for the 16 mA pad and 18.8 mA over 0.77 ns for the 30 mA pad, per output. With six outputs switching on two supply pairs, the 30 mA pad would raise both the current and its rate of change in the ``iovdd`` and ``iovss`` pads. Supply bounce grows with both, and the chip gains nothing in timing in return. This is an estimate from the table figures; no package or board model was available, and no bounce was simulated.

Nor does the receiver need the faster edge. The 16 mA pad's slowest edge at 5 pF is 2.08 ns (slow corner, 10% to 90%). The device that receives ``trg`` and ``rdo`` is not specified in this repository beyond its 5.0 ns setup and 1.5 ns hold. For comparison only, the kit's own input pad, ``sg13g2_IOPadIn``, accepts up to 3.5 ns on its ``pad`` pin (``max_transition`` in all three pad libraries).

The 16 mA pad is therefore kept. The load above its capacitance limit at the slow and typical corners stays inside its delay tables, which run to 15 pF, and the sign-off margins of this chip (``runs/correlation.rst``) include its delay at 5 pF.

Not checked: the scan outputs in ``shift`` mode, where their ``c2p`` slews may differ from the ``func`` ones used here; the pads' power and any simultaneous switching simulation; the receiving device's input limits.
