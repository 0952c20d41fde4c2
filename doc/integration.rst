Savonlinna-PTT integration notes
================================

Savonlinna-PTT is delivered as a complete die, ``ptt_chip``, 4092.00 x 1277.64 um, with its own pad ring and seal ring. These notes give what you need to place it on a board and bring it up. The behaviour at the ports and registers is defined in the specification (Savonlinna-PTT interface), and the pad ring, clocking and budgets are derived in the Savonlinna-PTT implementation plan. Figures that were measured name the run that gave them. They come from the signed-off chip of release 1.0 (``runs/release.rst``) unless a section names another release.

Release 2.3
-----------

Release 2.3 has the function of release 2.2, except that ``STATUS`` bits 3:0 follow the link's overflow flag and a read that meets a pending readback is ignored before any unit acts on it (specification, sections Registers and Readout). It is built again from synthesis in release 2.2's die, pad ring, macro row and power grid, and its pinout is unchanged, so it fits the same package, bonding diagram and board. The veto count is scanned like every other register, so generate the scan patterns from the release 2.3 netlist. Releases 2.1 and 2.2 stay buildable from commit bbe4f17, where ``make signoff`` builds and signs off release 2.1 and then release 2.2 on it.

Release 2.2
-----------

Release 2.2 is release 2.1 with the candidate veto after a BC phase error (specification, section Candidate veto after a BC phase error). For 18 BC after a phase error, that is after ``STATUS`` bit 8 sets, the chip sends no candidate (0xFFF on ``trg_d``) and writes candidate 0xFFF and tower 0xFF into the latency buffer. Nothing else changes at the ports and registers, and release 2.1's behaviour after a slip, which the specification states in section Outputs after a slip, stays as it was. Treat the 18 BC after a phase error as empty, send nothing on the downlink around a suspected slip, and send a BCR after a late slip.

Release 2.2 is a metal-only change of release 2.1. Every cell keeps its master, name and place, fill cells included, and only the wiring on Metal1 to Metal5 and their vias changes. The die, pad ring, pinout, pad cells, port budgets and views stay release 2.1's, so the package, bonding diagram and board stay as they are, and ``doc/pinout.csv`` still applies. The fab remakes only the masks that differ from release 2.1's GDS: Metal1 to Metal5 and Via1 to Via4, their drawn shapes and, on Metal2 to Metal5, their fill. Every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 stay release 2.1's masks.

The count is five spare flops behind their cluster gates, which now open on the phase-2 decode. They are not scan cells and are on no scan chain, so scan does not test them, and the scan patterns of release 2.1 still apply. The veto is held off in test mode. The change and its figures are in the run record Release 2.2.

Release 2.1
-----------

Release 2.1 has the function of release 2.0, cycle for cycle at every port in normal operation, with the same difference after a BC phase slip (specification, section Clock gating). It is built again from synthesis in release 2.0's pad ring, outline (4092.00 x 1277.64 um), macro row and power grid. The pinout, pad cells, port budgets and the set of hand-off views are unchanged, so it fits the same package, bonding diagram and board, and ``doc/pinout.csv`` still applies. Inside the core it balances the gated clock tree, gives each latency-buffer and derandomizer macro its own control registers for setup margin, and adds spare cells for metal-only changes (implementation plan, section Margin recovery and spare cells).

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - Setup goal, ``func``, slow corner
     - at least +0.085 ns
     - at least +0.25 ns
   * - Power goal, ``test=workload``, typical corner
     - at most 50 mW
     - at most 42.5 mW
   * - Rising-edge ``core_clk`` skew, slow corner
     - 0.487 ns
     - 0.467 ns (target 0.25 ns missed, limit 0.6 ns)
   * - Functional registers
     - 5,371
     - 5,380
   * - Spare cells
     - None
     - 45 clusters of 20 cells, 90 of them flops, none on a scan chain

The netlist and the scan chains are new, so generate the scan patterns from the release 2.1 netlist. The release 2.1 figures, the clock insertion and skew at each corner among them, are in the run record Release 2.1 (section Release run). Release 2.0 stays buildable from commit ce39ad7 in the way described for releases 1.0 and 1.1 below.

Clock tree
~~~~~~~~~~

The gate branch of the ``core_clk`` tree is built again after the tree builder, with three levels of buffers from the root, and every free rising-edge register gets one buffer stage, so that the gated and free registers see the clock closer together. The falling-edge registers keep the faster tree, and their insertion fell from 3.286 to 3.166 ns at the slow corner, while the rising-edge skew is 0.467 ns (0.487 ns in release 2.0). Both figures are the release run's (run record Release 2.1, section Release run). The receiving chip sees no change at the pins, and the clock requirements of section Clocks hold as before. The falling-edge registers are not delayed, and ``bc_clk`` is still balanced to the rising-edge mean of ``core_clk``. Nothing changes at the pins, and the clock requirements of section Clocks hold as before.

Spare cells
~~~~~~~~~~~

The 45 clusters lie on a 17 x 3 grid over the standard-cell rows, at a pitch of 199.9 x 194.0 um, with 10 grid points moved off the macros, their halos and the fences of the SRAM registers. Each cluster sits on three adjacent rows. In the trial placement the farthest standard-cell site lies 141.3 um from its nearest cluster centre, against a limit of 150 um. ``make spare-check`` measures it again on the routed chip as one of the own checks.

Each cluster holds two reset flops with a clock gate of their own, eight logic gates (NAND2, NOR2, AND2, OR2, A21OI, O21AI, XOR2 and MUX2), two small inverters, a strong inverter and a strong buffer (``sg13g2_inv_8`` and ``sg13g2_buf_8``), four tie-low cells and one tie-high cell. The specification lists the cells with their connections (section Spare cells). A cell is named ``spare_<n>_<role>`` (``spare_12_nand2``, for example), where *n* is the cluster number from 0 to 44. The tie nets are ``spare_<n>_low0`` to ``spare_<n>_low3`` and ``spare_<n>_high``, and the gated clock of the flops is ``spare_<n>_gclk``. Every logic input is tied, every output is open, and the cluster gate's ``GATE`` and ``SCE`` are tied low, so the spare flops draw no clock power.

The logic cells and ties carry the database's do-not-touch flag, which the resizer, the tree builder and the ECO respect. The flops and the cluster gate carry none. Timing sees the spare flops without a clock, because their gate's enable is a constant, and ``make clock-report`` leaves their clock pins out of its count.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change rewires spare cells of the routed chip and leaves every cell where it is. Release 2.2 is one (``flow/eco_veto.tcl``, ``flow/eco_veto_route.tcl``, run record Release 2.2), and it showed two things to allow for. The spare outputs were never routed, and the Metal2 of other nets passes over about half of them, so a new wire cannot reach them: count the free via landing points on each output first (``scripts/spare_access.py``) and use only those with enough. The detailed router also moves the wires of neighbouring nets and clock trunks, so route the changed nets in a session of their own, read from the DEF, with every other net held as special wiring (its patches too), and copy their wiring into the patched database. Where that leaves a violation against a held neighbour, release that neighbour and route again. No diode can be added, so keep the changed nets off the upper layers where a long lower-layer piece would wait for them on a gate (release 2.2 routes them on Metal1 to Metal3), and keep the front-end fill of the base release (``scripts/seal_fill.sh`` with its fourth argument). Work on the final database, ``6_final.odb`` of the ECO results (``build/flow/results/ihp-sg13g2/ptt_chip/eco``), in this order:

#. Choose the spares of the clusters nearest the logic you change.
#. Clear the do-not-touch flag on each spare cell you use (``$inst setDoNotTouch 0``). The database refuses to disconnect or delete a cell that carries it (ODB-0370 and ODB-0362).
#. Disconnect the spares' inputs from the tie nets, connect them to the new logic, and connect their outputs to the loads. For a register, connect ``D`` and re-tie the cluster gate's ``GATE`` from its tie-low net to the enable. Both flops of the cluster then see the clock, and ``RESET_B`` stays tied high until you connect it to a reset.
#. Run ``global_route -start_incremental``, destroy the wire of every net you touched (``odb::dbWire_destroy [$net getWire]``), then run ``global_route -end_incremental`` and ``detailed_route``. Leave the fill cells in place, because ``base_layers`` compares them too.
#. Write the result as the final database of a new flow variant, and run the flow's report and GDS steps on it (``do-6_report`` and ``do-gds``, as the ECO stage does for its variant ``eco``), then the seal ring and fill (``scripts/seal_fill.sh``, as ``make gds`` does).

In OpenROAD, steps 2 and 3 for one input of a spare NAND gate read:

.. code-block:: tcl

   set block [ord::get_db_block]
   set nand [$block findInst spare_12_nand2]
   $nand setDoNotTouch 0
   [$nand findITerm A] disconnect
   [$nand findITerm A] connect [$block findNet NEW_NET]

Prove the change with a sign-off configuration of its own. Point ``files.odb`` and ``files.gds`` at the new variant and ``files.synth`` at a fresh synthesis of the changed RTL, so that ``equiv`` compares the changed chip with it. Add a ``[frozen]`` table whose ``start`` is the release's final database and which keeps ``base_layers``, that is the same cells in the same places, fill included (``signoff help logic``, section frozen). Name in ``except`` only the cells that the change must add, if any, with a reason.

.. code-block:: toml

   [frozen]
   start = "build/flow/results/ihp-sg13g2/ptt_chip/eco/6_final.odb"
   keep = ["base_layers"]

Release 2.0
-----------

Release 2.0 has the function of release 1.1, parity check included, and adds clock gating for power (specification, section Clock gating). It is built again from synthesis, so its netlist, scan chains and power differ from release 1.1's. The pinout, pad cells, die outline (4092.00 x 1277.64 um), pad ring and port budgets are unchanged, so it fits the same package, bonding diagram and board. ``doc/pinout.csv`` gives the pinout of every release.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - Power, ``test=workload``, typical corner
     - 73.8 mW
     - 41.4 mW
   * - Clock gates
     - None
     - 322, each opened by ``scan_en``
   * - Scan chains
     - 1,617 to 1,646 flops
     - 1,342, 1,346, 1,333 and 1,350
   * - Deskewed hits after a BC phase slip (``STATUS`` bit 8)
     - As the delay settings give
     - Can differ until the deskew lines have flushed

In shift mode ``scan_en`` now also holds every clock gate open, so every register shifts as before. Keep ``scan_en`` and ``test_mode`` low in normal operation. The gates are on no chain. Generate the scan patterns from the release 2.0 netlist, because its chains are not those of release 1.x. The release 2.0 figures come from the run record Release 2.0 (``runs/release_2_0.rst``).

Releases 1.0 and 1.1 stay buildable from their own commits. Check out commit 04eab2e (tag v1.0) for release 1.0, or commit 95eb2c2 for release 1.1, and run ``make signoff`` there (``SIGNOFF_FLAGS=--release`` applies the release bars). In commit 95eb2c2 it builds and signs off release 1.0 first and then the ECO of release 1.1 on it.

Release 1.1
-----------

Release 1.1 is release 1.0 with the latency-buffer parity check (specification, section Parity check), made as an ECO on the routed chip of release 1.0. It changes nothing at the pads: the pinout, pad cells, die outline and constraints are those of release 1.0, and ``make views-check`` compares the pinout of both releases with ``doc/pinout.csv``. What changes is this:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - Register 0x0A ``LBUF_PARITY``
     - Reads 0, ignores writes
     - Copied entries with a parity error, saturating, read only, a write clears it
   * - Derandomizer word bits 106:104 in each event
     - 0
     - Parity error of latency-buffer word 2, 1 and 0 (0 in a stale event)
   * - Scan chain 3
     - 1,624 flops, 66 on the falling edge, 1,623 shift cycles
     - 1,646 flops, 69 on the falling edge, 1,645 shift cycles
   * - Power, ``test=workload``, typical corner
     - 73.5 mW
     - 73.8 mW
   * - Static IR drop, VDD and VSS
     - 1.18% and 0.92%
     - 1.18% and 0.93%

The event format, its length and the readout timing are unchanged. Bits 106:104 and ``LBUF_PARITY`` are defined while ``L1_LATENCY`` is in its range of 10 to 480. The other chains keep their lengths. The hand-off views of release 1.1 are written beside those of release 1.0, into ``build/flow/views_parity``, and read back in the same way (``runs/release_1_1.rst``). The rest of these notes holds for every release, and its figures come from release 1.0.

Pinout and supplies
-------------------

The die has 73 bond pads of 70 x 70 um, 80 um apart (81 um beside a supply pad), 57 for signals and 16 for supplies. ``doc/pinout.csv`` gives each pad with its signal, pad cell, edge, position and bond pad centre. It is written from the final database by ``make pinout``, so use it, not a copy, for the bonding diagram. Every edge is numbered in order: the south and north edges from west to east, the west and east edges from south to north.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads in order
   * - South (43)
     - ``lnk_d0[2:0]`` ``lnk_clk0`` ``lnk_d0[5:3]``, VDD, VSS, ``lnk_d1[2:0]`` ``lnk_clk1`` ``lnk_d1[5:3]``, IOVDD, IOVSS, ``trg_d[2:0]`` ``trg_clk`` ``trg_d[5:3]``, IOVSS, IOVDD, ``lnk_d2[2:0]`` ``lnk_clk2`` ``lnk_d2[5:3]``, VSS, VDD, ``lnk_d3[2:0]`` ``lnk_clk3`` ``lnk_d3[5:3]``
   * - North (17)
     - VDD, VSS, IOVDD, IOVSS, ``rdo_d[0]`` ``rdo_d[1]`` ``rdo_clk`` ``rdo_d[2]`` ``rdo_d[3]``, ``ctl_d[3]`` ``ctl_d[2]`` ``ctl_d[1]`` ``ctl_d[0]``, ``bc_clk``, ``core_clk``, VDD, VSS
   * - West (7)
     - ``rst_n`` ``test_mode`` ``scan_en`` ``scan_in[0]`` ``scan_in[1]`` ``scan_in[2]`` ``scan_in[3]``
   * - East (6)
     - ``scan_out[0]`` ``scan_out[1]``, VDD, VSS, ``scan_out[2]`` ``scan_out[3]``

Buses run from their least significant bit, and each link's clock sits in the middle of its data pads. The south order follows the FPGA board that the chip replaces, so the front-end connectors stay as they are. ``bc_clk`` and ``core_clk`` sit side by side at the centre of the north edge.

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - 5 each (south 2, north 2, east 1)
     - The core ring and grid, the standard cells and the SRAMs
   * - IOVDD, IOVSS
     - 3.3 V
     - 3 each (south 2, north 1)
     - The pad ring only

Connect every supply pad. The core grid is fed from every VDD and VSS pad, and the IR-drop figures below assume all of them. The 16 output pads share the three IOVDD and IOVSS pairs, and the ``scan_out`` pads on the east edge draw their pad supply around the corner from the south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Requirement at the pins
   * - ``core_clk``
     - 120.24 MHz (8.3166 ns)
     - From the same source as ``bc_clk``, such as one jitter cleaner, with a 50% duty cycle
   * - ``bc_clk``
     - 40.079 MHz (24.9498 ns)
     - Every rising edge within 0.3 ns of every third rising edge of ``core_clk``
   * - ``lnk_clk0`` to ``lnk_clk3``
     - 80.16 MHz (12.475 ns)
     - Forwarded with each link, any phase against the core clocks, and that phase may drift
   * - ``bc_clk`` in test mode
     - up to 20 MHz (50 ns)
     - Shift clock of every scan chain

Both core clocks must run during reset and for as long as the chip is in use. A link clock may stop, for example while its front end is off. Its link then underflows at every read, and you align it again with ``LNK_RESET`` once the clock runs. A duty-cycle error of ``core_clk`` takes hold margin from one edge of the forwarded clocks, because the falling-edge launches use it. The link FIFOs absorb the drift of each ``lnk_clk``, so a link that drifts by more than its FIFO margin underflows or overflows and must be reset (see the link alignment below).

Every input takes a 1 ns transition. The links' data changes 1.5 to 6.2 ns after the rising edge of their clock, and ``ctl_d`` 2.0 to 12.0 ns after the rising edge of ``bc_clk``.

Reset and bring-up
------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 4 BC (100 ns)
     - Every domain, released on each domain's own clock within 3 of its cycles
   * - ``LNK_RESET`` bit *k* in ``CONTROL``
     - 4 BC
     - Link *k* alone; the rest of the chip runs on

Bring the chip up in this order:

#. Start ``bc_clk``, ``core_clk`` and the link clocks, and hold ``rst_n`` low for at least 4 BC.
#. Release ``rst_n``. The downlink is accepted from the fourth rising edge of ``bc_clk`` after the release. The trigger and readout outputs start with their forwarded clocks from the fourth or fifth edge, and hold their reset values before that (``trg_d`` all ones, ``rdo_d`` zero, both clocks low).
#. Send a BCR to the chip and to the front ends in the same BC, so that their BCIDs agree.
#. Write the deskew settings, ``RD_BCID`` if its reset value does not suit, and the map.
#. Align the links as described below.
#. Clear the sticky ``STATUS`` bits, then enable the towers in ``TOWER_EN``.

Enable the towers last. They reset disabled, and the map holds random contents until it is loaded. A configuration write takes effect in the second BC after its packet, from the first core cycle of that BC, or from the second for the ``DESKEW`` registers.

Link alignment
--------------

A link carries no frame marker, so each link's word order and latency are set by an alignment after its reset. The front end must follow this procedure:

#. Set the link's bit in ``LNK_RESET`` for at least 4 BC, then clear it.
#. While the link is in reset and for 32 to 48 BC after the bit is cleared, send the alignment pattern instead of hits: in every BC whose front-end BCID is a multiple of 16, word A = 0x3F and word B = 0x21 (the marker), and A = B = 0x00 in all other BCs.
#. The chip takes the first 0x3F followed directly by 0x21 as word A of the marker BC, and starts writing the link's FIFO from it. A marker that starts 4 BC or more after the bit is cleared is always taken, and an earlier one may be.
#. The read side reads the marker in the first BC whose BCID is congruent to the link's field of ``RD_BCID`` modulo 16, and from then on exactly one entry each BC. The link latency *L* is the smallest value congruent to that field modulo 16 that exceeds the transport delay to the FIFO head.
#. Read ``STATUS`` and ``LNK_FILL``. The link's aligned bit (``STATUS`` bits 15:12) must be set and its fill must be 3 to 5 entries. If it is not, change the link's ``RD_BCID`` field by the difference and repeat its reset.

The link delivers hits 48 BC after its marker is read. A later link reset can be done one link at a time while the rest of the chip runs. An underflow or overflow (``STATUS`` bits 7:4 and 3:0) never realigns the link, and it changes the link latency by one BC: reset the link to align it again.

Trigger and readout outputs
---------------------------

``trg_d[5:0]`` with ``trg_clk`` and ``rdo_d[3:0]`` with ``rdo_clk`` are DDR outputs with a forwarded clock. Each forwarded edge lies one core period (8.32 ns) after a data change and 4.16 ns before the next one, and your receiver samples on both edges. The budget at the pins is 5.0 ns of setup and 1.5 ns of hold at each edge, with a load of 5 pF on every output. Route each data bit with the same length as its forwarded clock.

The margin beyond that budget was measured on the final database at each corner (``make ddr-margin``, sign-off's parasitics and the ``func`` constraints, worst bit of each group). At the rising edge the setup margin is that of the data launched with the rising ``core_clk`` edge, and the hold margin that of the falling launch. At the falling edge it is the other way round.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Corner
     - Setup margin, rising edge (ns)
     - Setup margin, falling edge (ns)
     - Hold margin, rising edge (ns)
     - Hold margin, falling edge (ns)
   * - ``trg_d``
     - slow
     - 1.213
     - 1.980
     - 2.882
     - 1.157
   * - ``trg_d``
     - typical
     - 1.744
     - 2.026
     - 2.875
     - 1.421
   * - ``trg_d``
     - fast
     - 2.020
     - 2.096
     - 2.883
     - 1.597
   * - ``rdo_d``
     - slow
     - 1.336
     - 1.779
     - 2.748
     - 1.190
   * - ``rdo_d``
     - typical
     - 1.796
     - 1.890
     - 2.795
     - 1.431
   * - ``rdo_d``
     - fast
     - 2.019
     - 1.991
     - 2.839
     - 1.603

The margins are left after the clock uncertainty of the constraints (0.75 ns for setup, 0.05 ns for hold) and the 5% on-chip variation. The plan keeps 0.96 ns of them for a receiver pad whose falling edge is slower than its rising edge, at the falling edge for hold and at the rising edge for setup, and every figure above exceeds it.

The output pads are ``sg13g2_IOPadOut16mA``. The 5 pF load is above their Liberty capacitance limit at the slow and typical corners (2.10 and 4.21 pF; 6.50 pF at the fast corner), but inside their delay tables, which run to 15 pF. At 5 pF the ``trg`` and ``rdo`` pads give these delays and slews, 10% to 90%, without derates (``make output-pads``, ``runs/output_pads.rst``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Delay, rising (ns)
     - Delay, falling (ns)
     - Slew, rising (ns)
     - Slew, falling (ns)
   * - slow
     - 3.39 to 3.50
     - 3.25 to 3.26
     - 2.08
     - 2.02
   * - typical
     - 2.02 to 2.09
     - 1.74 to 1.76
     - 1.37
     - 1.31
   * - fast
     - 1.42 to 1.47
     - 1.12 to 1.14
     - 0.98
     - 0.94

The 30 mA pad was not chosen. At 5 pF it is 0.10 to 0.19 ns slower than the 16 mA pad at every corner, its sharper edges draw more current through the three pad supply pairs, and the margins above do not need it. ``runs/output_pads.rst`` gives both pads' figures.

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` low in normal operation. ``scan_out`` is then driven low.

With ``test_mode`` high, ``bc_clk`` clocks every register and ``scan_en`` high selects shift. Every domain then takes its reset straight from ``rst_n``, and ``LNK_RESET`` cannot reset a link. Hold ``rst_n`` high while you shift. The four chains run from ``scan_in[c]`` to ``scan_out[c]``. A lockup latch (``sg13g2_dllrq_1``) stands wherever a chain passes from one clock tree to another, and each synchronizer's first stage is followed on its chain by its own second stage.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan flops
     - Falling-edge flops
     - Lockup latches
     - Shift cycles from ``scan_in`` to ``scan_out``
   * - 0
     - 1,635
     - 65
     - 9
     - 1,634
   * - 1
     - 1,623
     - 66
     - 10
     - 1,622
   * - 2
     - 1,617
     - 65
     - 10
     - 1,616
   * - 3
     - 1,624
     - 66
     - 10
     - 1,623

The chain lengths and the shift of all four chains were checked on the final netlist by ``make scan-shift``. A bit reaches ``scan_out`` after the number of shift cycles in the last column, as ``make scan-shift`` measured it, which is one less than the chain's flop count because of the falling-edge flops on it. Generate the patterns from the final netlist, whose chain order ``make scan-shift`` also writes. The SRAMs are not in the chains and their BIST ports are tied off, so the memories are tested only in normal operation: the map through ``MAP_DATA``, the latency buffer and derandomizer through L1 readout.

Shift at up to 20 MHz (50 ns). Apply ``scan_in`` 5 to 15 ns after the rising edge of ``bc_clk`` and strobe ``scan_out`` 15 ns before the next rising edge. If you sample the functional outputs during test, strobe them 5 ns before the next rising edge, because the DDR falling-edge registers launch at the falling clock edge. Both modes are signed off with these tester times (``constraints/ptt_chip_shift.sdc``).

Power and IR drop
-----------------

The power was computed by sign-off from the switching activity of the bench run ``test=workload`` on the final netlist with extracted parasitics, at the typical corner (1.2 V, 25 C), with every clock at its nominal frequency.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Total, ``func`` mode, typical corner
     - 73.5 mW
   * - Clock network, registers, logic
     - 29.4, 32.3 and 2.4 mW
   * - SRAMs, pads
     - 1.8 and 7.6 mW
   * - Internal, switching, leakage
     - 54.7, 18.8 and 0.01 mW
   * - Static IR drop, VDD
     - 1.18% (14.1 mV) against 2.5%
   * - Static IR drop, VSS
     - 0.92% (11.1 mV) against 2.5%

The IR drop is static, with the supplies ideal at the VDD and VSS pads. It leaves out the pads' own current, and the IOVDD and IOVSS rails were not analysed, since they feed no logic cell or macro.

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views`` from the final database that sign-off read, and ``make views-check`` reads each one back in the tool that uses it (``runs/views.rst``).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made by
     - Read back
   * - GDS with seal ring and fill
     - ``ptt_chip.gds``
     - Copy of the sealed GDS that sign-off checked, with its sha256
     - The sha256 equals sign-off's input
   * - LEF abstract
     - ``ptt_chip.lef``
     - ``write_abstract_lef``, with every signal and supply pin on its bond pad's TopMetal2 opening
     - OpenROAD with the kit's technology LEF: size, pins and each bond pad of ``doc/pinout.csv``
   * - Netlists
     - ``ptt_chip.v``, ``ptt_chip_pg.v``
     - ``write_verilog``, without and with supply ports
     - OpenSTA with the SPEF and SDC of each corner and mode
   * - Parasitics
     - ``ptt_chip_slow.spef``, ``_typ``, ``_fast``
     - OpenRCX with the kit's rules, the capacitance scaled per corner as sign-off does
     - As above; the slack equals sign-off's within 3 ps
   * - Constraints
     - ``ptt_chip_func.sdc``, ``ptt_chip_shift.sdc``
     - ``write_sdc`` after the clock tree, beside the hand-written ``constraints/*.sdc``
     - As above
   * - Timing models
     - ``ptt_chip_MODE_CORNER.lib``, six files
     - ``write_timing_model``, one corner per session, from constraints without a driving cell on the clock ports
     - OpenSTA: each model loads and gives the port timing of its mode and corner

The timing models carry the delays without the SDC's 5% derates, so apply your own on-chip variation when you use them. In the ``func`` models the forwarded clocks ``trg_clk`` and ``rdo_clk`` have no arc from ``core_clk``, so time the DDR outputs from the netlist, SPEF and SDC views, or use the margins above. The LEF covers every layer with obstructions except the bond pad openings, so it serves for floorplanning and bonding, not for routing into the die.

What was not run
----------------

The kit's extra DRC rules were left out of sign-off, as for any release of over 10,000 cells; ``runs/release.rst`` says whether a separate run with them finished. No package or board model was available, so simultaneous switching of the outputs was not simulated, and the pad ring's supply currents were estimated from the pad tables only.
