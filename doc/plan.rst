Savonlinna-PTT implementation plan
==================================

Savonlinna-PTT is built flat as one level, ``ptt_chip``, in IHP SG13G2. The top module ``ptt_chip`` holds the pad ring and the core module ``ptt_core``. The core runs at 120.24 MHz, three core cycles to a bunch crossing (BC), and contains six SRAMs and about 29,500 placed standard cells in release 1.x. Release 2.0 adds clock gating for power (section Clock gating for power), and release 2.1 wins back setup margin and adds spare cells (section Margin recovery and spare cells). What you see at the ports and registers, and the cycle timing of every result, is defined in the specification (Savonlinna-PTT interface). This plan describes how the chip is built to meet it.

Data flow
---------

Each of the four hit links is captured on its own forwarded clock and written into an elastic FIFO. The core reads every FIFO once per BC, delays each of the 48 pads by its own deskew setting, and forms logical pads from three of the four layers of each quadruplet. Tower matching pairs inner and outer logical pads, chooses one winner per BC and looks up its band and azimuth in the map SRAM. The candidate leaves through a DDR output with a forwarded clock.

In parallel, every BC's hits, candidate and BCID are written into the latency buffer. An L1 accept copies its window into the derandomizer, and the readout serializes events and register readbacks onto a second DDR output. The control unit decodes the downlink (L1 accept, BC counter reset and configuration packets) and drives a narrow register bus to the configuration registers, which sit in the units they control. No wide configuration bundle crosses the die.

The core accepts one BC every three core cycles and never stalls. The throughput is therefore fixed by construction, and the workload run of the testbench confirms it.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Instances
     - Clock
     - Function
   * - Link capture
     - ``ptt_lnk_rx``
     - 4
     - ``lnk_clk0`` to ``lnk_clk3``
     - Takes 6 bits on each rising edge, finds word A from the marker, pairs words A and B into one 12-bit entry per BC and writes the 8-entry FIFO with a Gray write pointer
   * - Link FIFO read side
     - ``ptt_lnk_fifo``
     - 4
     - ``core_clk``
     - Reads one entry per BC in phase 0, starting in the BC that ``RD_BCID`` selects, flags overflow and underflow and reports the fill level
   * - Deskew
     - ``ptt_deskew``
     - 1 (48 lanes)
     - ``core_clk``
     - Delays each pad by 0 to ``DESKEW_TAPS`` core cycles (release 2.0: in a line of one entry per BC), applies the pad mask, and masks the lanes of a link that is in reset or still flushing, both where the hits are read and at each lane's output register
   * - Logical-pad forming
     - ``ptt_forming``
     - 2
     - ``core_clk``
     - 3-of-4 coincidence over the staggered layers of one quadruplet, 21 logical pads, timed by the earliest consistent hit
   * - Tower matching
     - ``ptt_tower``
     - 1
     - ``core_clk``
     - Forms the 168 towers, applies ``TOWER_EN``, selects the winner by fixed priority and reads the map
   * - Trigger output
     - ``ptt_trg_out``
     - 1
     - ``core_clk``, both edges
     - Builds the 12-bit candidate word and drives ``trg_d`` and ``trg_clk``
   * - Latency buffer
     - ``ptt_lbuf``
     - 1
     - ``core_clk``
     - Writes one 96-bit entry with parity per BC and reads L1 windows in the other two core cycles of the BC
   * - L1 queue
     - ``ptt_l1``
     - 1
     - ``core_clk``
     - Queues up to 8 accepts, assigns L1IDs, applies the stale rule and counts ``L1_OVERFLOW``
   * - Derandomizer
     - ``ptt_derand``
     - 1
     - ``core_clk``
     - Holds 256 words of 128 bits and admits an event only when all its words fit
   * - Readout
     - ``ptt_rdo_out``
     - 1
     - ``core_clk``, both edges
     - Sends event and readback packets, one byte per BC, on ``rdo_d`` and ``rdo_clk``
   * - Control
     - ``ptt_ctl``
     - 1
     - ``bc_clk``, ``core_clk``
     - Captures ``ctl_d`` on ``bc_clk``, decodes L1A, BCR and packets in ``core_clk``, keeps BCID and L1ID, drives the register bus and ``LNK_RESET``
   * - BC phase
     - ``ptt_bc_phase``
     - 1
     - ``bc_clk``, ``core_clk``
     - Loads the core phase counter from a sampled ``bc_clk`` toggle, holds it at 3 until the first ``bc_clk`` edge is seen after reset, and flags a mismatch in ``STATUS``
   * - Configuration register
     - ``ptt_cfg_tmr``
     - in each unit
     - ``core_clk``
     - Three copies with a majority vote, each reloaded on a write or where it disagrees with the vote, with a correction output for ``SEU_COUNT``
   * - Clocks and resets
     - ``ptt_clkrst``
     - 1
     - all
     - Scan clock selection at the roots and one reset synchronizer per domain

Every SRAM, clock multiplexer, clock gate, synchronizer and DDR output stage of the RTL is instantiated only inside its wrapper. The clock gates that synthesis inserts in release 2.0 are the exception, since they appear only in the netlist.

.. list-table:: Wrappers
   :header-rows: 1

   * - Module
     - Contains
   * - ``ptt_clkmux``
     - Scan clock multiplexer (``sg13g2_mux2_2``)
   * - ``ptt_sync``
     - Two-flop synchronizer
   * - ``ptt_rstsync``
     - Reset synchronizer, asserted at once and released on its own clock, bypassed in test mode
   * - ``ptt_icg``
     - Clock gate (``sg13g2_slgcp_1``)
   * - ``ptt_sram_map``
     - The 256x16 map macro with its falling-edge input registers and read data register
   * - ``ptt_sram_lbuf``
     - One 512x32 latency-buffer macro, arranged as the map wrapper
   * - ``ptt_sram_derand``
     - One 256x64 derandomizer macro, arranged as the map wrapper
   * - ``ptt_ddr_out``
     - DDR output cluster with its forwarded clock

Each of the three copies in ``ptt_cfg_tmr`` reloads only on a write or where it disagrees with the vote, so an upset copy is corrected in the next cycle. In release 1.x the next state of each copy refers to the copy itself, so synthesis cannot merge the three copies into one register, and no keep attribute is used. An 8-bit register keeps its 24 flops after synthesis (commit 6e1d032). In release 2.0 the copies share their data input and each sits behind its own kept clock gate, and the separate gated clocks are what keep them apart (section Clock gating for power).

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Domain
     - Insertion from the pad (ns)
     - Skew (ns)
   * - ``bc_clk``
     - pad ``bc_clk``
     - 24.9498
     - Downlink capture and the BC phase toggle
     - 3.5
     - 0.6
   * - ``core_clk``
     - pad ``core_clk``
     - 8.3166
     - Everything else in the core
     - 3.5
     - 0.6
   * - ``lnk_clk0`` to ``lnk_clk3``
     - pads ``lnk_clk0`` to ``lnk_clk3``
     - 12.475
     - Capture and FIFO write side of one link
     - 2.0
     - 0.5
   * - ``trg_clk``, ``rdo_clk``
     - generated on the output ports from ``core_clk``
     - 24.9498
     - Forwarded clocks of the DDR outputs
     - 
     - 
   * - ``scan_clk``
     - pad ``bc_clk``, shift mode
     - 50.0
     - Every register, through all six roots
     - 
     - 

The insertion and skew figures are the targets of the requirements and are measured on the routed database by the project's own script. The periods keep the exact 3:1 ratio and are no longer than the required frequencies.

``bc_clk`` and ``core_clk`` come from two pads with separate trees and are timed together in both directions. Their 0.3 ns relation at the pins enters the constraints as inter-clock uncertainty, on top of the 3% setup uncertainty and 50 ps hold uncertainty of every clock. Because the relative insertion of the two trees at the fast corner sets the hold of every 3:1 path, both trees are built to the same insertion target.

The forwarded clocks are generated clocks on the ports ``trg_clk`` and ``rdo_clk``. Counting the ``core_clk`` edges from the rising edge that starts a BC as edge 1, they rise at edge 3 and fall at edge 6, and the next rise is at edge 9.

The core takes its BC phase from ``bc_clk`` and never from the release of a reset. ``ptt_bc_phase`` samples a ``bc_clk`` toggle on ``core_clk`` over the timed 3:1 path, reloads the phase counter at every BC and sets ``STATUS`` bit 8 when the counter disagrees. After reset the counter is held at 3, a value that no unit acts on, until the first ``bc_clk`` edge is seen. Nothing therefore runs on a guessed phase after a reset, and the outputs send their first BC from the fourth or fifth ``bc_clk`` edge after ``rst_n`` rises (specification, section Resets). The first testbench run found that the counter had run free before it was loaded (run record ``runs/bench_first_run.rst``).

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Resets
   * - ``func``
     - low
     - low
     - All functional clocks from their own pads
     - Synchronized per domain, link resets from ``LNK_RESET``
   * - ``shift``
     - high
     - high
     - ``bc_clk`` pad at 20 MHz into all six roots
     - Straight from ``rst_n``, configured link resets blocked

In test mode the ``core_clk`` root and the four link roots each pass through a ``ptt_clkmux`` that selects ``bc_clk``. The ``bc_clk`` root needs no multiplexer.

Clock-domain crossings
----------------------

The link clocks are treated as asynchronous, because their phase against the core clocks is unknown and drifts. ``bc_clk`` and ``core_clk`` are related and their paths are timed.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``lnk_clkN``
     - ``core_clk``
     - Gray write pointer (4 bits)
     - ``ptt_sync``
   * - ``lnk_clkN``
     - ``core_clk``
     - Overflow flag
     - ``ptt_sync``
   * - ``lnk_clkN``
     - ``core_clk``
     - FIFO entries (8 x 12 bits)
     - Qualified data, read only after the synchronized write pointer shows them. Bounded by ``set_max_delay`` below one core period, because the pointer can show a new entry about one core period after it was written
   * - ``core_clk``
     - ``lnk_clkN``
     - Gray read pointer (4 bits)
     - ``ptt_sync``
   * - ``core_clk``
     - ``lnk_clkN``
     - ``LNK_RESET`` bit
     - Combined with ``rst_n`` and synchronized by the link's ``ptt_rstsync``
   * - ``rst_n``
     - all six domains
     - Reset
     - One ``ptt_rstsync`` per domain in ``func``, bypassed in ``shift``
   * - ``bc_clk``
     - ``core_clk``
     - Downlink nibble, BC phase toggle
     - Timed 3:1 path, no synchronizer
   * - ``core_clk``
     - ``trg_clk``, ``rdo_clk``
     - ``trg_d``, ``rdo_d``
     - Output budget at the pins, both edges

The crossings check covers both modes, with the reset synchronizers declared for ``func`` and the direct resets for ``shift``.

Candidate latency
-----------------

The latency is counted from the core cycle in which the deskewed hits of a BC are complete to the first output edge of its candidate, and it must not exceed 15 core cycles. Pipelining cannot buy it back. A long path found at placement is fixed by restructuring logic inside these stages.

The schedule below is the one the RTL follows. A hit of deskewed time *s* belongs to deskewed BC *n* = *s* div 3, and "at cycle *c*" means that the register is loaded by the ``core_clk`` edge that starts cycle *c*. The worst case is a hit in the last third of BC *n* (*s* = 3\ *n* + 2).

.. list-table:: Latency schedule
   :header-rows: 1

   * - Cycle
     - Stage
     - Rule
   * - 3\ *n* + 4
     - Deskewed hit of time 3\ *n* + 2 registered. The deskewed hits of BC *n* are complete
     - hit of time *s* at *s* + 2
   * - 3\ *n* + 7
     - Logical-pad fire register for time 3\ *n* + 2
     - at *s* + 5, after waiting for the hits of *s* + 1 and *s* + 2
   * - 3\ *n* + 9
     - Tower event register for time 3\ *n* + 2
     - at *s* + 7, after waiting one third for the partner logical pad
   * - 3\ *n* + 10
     - OR of the tower events of BC *n* complete
     -
   * - 3\ *n* + 11
     - Priority select, first stage
     -
   * - 3\ *n* + 12
     - Winner index
     -
   * - 3\ *n* + 12.5
     - Map address register, falling edge
     -
   * - 3\ *n* + 13
     - Map SRAM clock edge (phase 1 of BC *n* + 4)
     -
   * - 3\ *n* + 14
     - Map read data register
     -
   * - 3\ *n* + 15
     - First output edge, the start of BC *n* + 5
     -

The hits of BC *n* are complete at cycle 3\ *n* + 4 and the first output edge comes at 3\ *n* + 15. The latency is therefore 11 core cycles plus the output pad delay. That leaves 4 cycles inside the 15-cycle budget. The coincidence window and the tower pairing wait for the two thirds that follow a hit, and those waits are already inside the schedule. Deskew settings do not change it, because every stage counts from the deskewed time. The testbench measures the latency at minimum and maximum deskew (runs ``test=latency_min`` and ``test=latency_max``).

Memories
--------

.. list-table:: SRAMs
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Unit
     - Use
     - Clock to output, slow corner (ns)
   * - ``ptt_sram_map``
     - ``RM_IHPSG13_1P_256x16_c2_bm_bist``
     - 1
     - 236.8 x 118.8
     - ``ptt_tower``
     - Tower index to band, azimuth and valid bit
     - about 5.0
   * - ``ptt_sram_lbuf``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 3
     - 416.6 x 191.3
     - ``ptt_lbuf``
     - 512 BC x 96 bits
     - about 6.4
   * - ``ptt_sram_derand``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 784.5 x 118.8
     - ``ptt_derand``
     - 256 x 128 bits, the two macros side by side
     - about 5.2

The timing figures are read from the macros' Liberty models at the slow corner for typical slews and loads, before any layout. The macros are clocked by the rising edge of ``core_clk``.

Every macro input (``A_ADDR``, ``A_DIN``, ``A_WEN``, ``A_MEN`` and ``A_REN``) is launched from a falling-edge ``core_clk`` register inside the wrapper. The macros need up to 1.1 ns of input hold at the slow corner with a real clock slew (``A_DIN`` of the 256x64 macro), which would take about 300 delay cells on rising-edge launches. The falling-edge launch gives half a period of hold margin instead. In exchange the path from that register into the macro has half a period (4.16 ns) for its clock-to-output, the wire and the macro setup, which is about 4.16 ns less than a full-cycle path. About 1.7 ns of setup slack is expected on it at the slow corner (estimated from the Liberty figures).

The read data is registered on the next rising edge, right beside the macro with no logic in between. This leaves one full period for the clock-to-output above. The 512x32 macro is the tightest, with about 1.5 ns left after the uncertainty and the register setup for clock skew and the wire (estimated from the Liberty figures). The byte masks are tied to all ones, every BIST pin is tied inactive, and ``A_DLY`` is tied high.

Each single-port macro gives one phase of the BC to one user and the other two phases to the other, so the two never meet. The table names the phase of the core cycle in which a request reaches the wrapper. The falling-edge register launches it in the middle of that cycle, and the macro performs it at the rising edge that starts the next phase. The trigger's map read is thus performed at the start of phase 1, as in the latency schedule.

.. list-table:: SRAM access phases
   :header-rows: 1

   * - Macro
     - Phase 0
     - Phases 1 and 2
   * - Map (``ptt_tower``)
     - Trigger read of the winner's entry
     - Register reads and writes through ``MAP_DATA``
   * - Latency buffer (``ptt_lbuf``)
     - Write of one entry
     - Reads of L1 windows
   * - Derandomizer (``ptt_derand``)
     - Read by the readout
     - Writes of the L1 copy

A register access to the map waits while the trigger holds phase 0, and the trigger's read data is taken only in the phase-2 cycle, when no register access can land.

Port timing budgets
-------------------

Each budget below starts from the window at the pins, then takes off the clock uncertainty (3% of the period for setup, 50 ps for hold). All figures are in ns. The IHP input pad is slower on a falling edge than on a rising one (about 1.12 against 0.16 ns at the slow corner with a 1 ns input edge). A path whose clock rises and whose data falls loses about 0.96 ns of setup, and a path whose clock falls and whose data rises loses about 0.96 ns of hold.

Hit links
~~~~~~~~~

The link data changes 1.5 to 6.2 ns after the forwarded rising edge and is captured on the next rising edge, 12.475 ns later.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - At the pins
     - 12.475 - 6.2 = 6.28
     - 1.50
   * - After uncertainty (0.37 and 0.05)
     - 5.90
     - 1.45
   * - After the input pad difference
     - 4.94
     - 1.45

On chip, the forwarded clock reaches the capture registers through its tree while the data comes straight from the pad. The data path from the pad to each capture register must therefore be at least as long as the clock insertion plus the register hold, less 1.45 ns. At the 2.0 ns insertion limit this is about 0.55 ns plus the register hold. Hold repair adds it as delay cells on the 24 data inputs, and it is paid from the 4.94 ns of setup. Each link's capture registers sit within about 100 um of its pads, which keeps the tree short.

Control downlink
~~~~~~~~~~~~~~~~

``ctl_d`` is valid 12 ns after the ``bc_clk`` edge, is held 2 ns after the next edge, and is captured on the rising edge of ``bc_clk``.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup
     - Hold
   * - At the pins
     - 24.95 - 12.0 = 12.95
     - 2.00
   * - After uncertainty (0.75 and 0.05)
     - 12.20
     - 1.95
   * - After the input pad difference
     - 11.24
     - 1.95

The same rule applies on chip. With the 3.5 ns insertion limit of ``bc_clk``, the four data paths need about 1.55 ns plus the register hold, which the 11.24 ns of setup easily pays for.

DDR outputs
~~~~~~~~~~~

``trg_d`` and ``rdo_d`` are centre-aligned. The data changes at each BC boundary and half a BC later, and each forwarded edge comes 8.32 ns after a data change and 4.16 ns before the next one. The receiver needs 5.0 ns of setup and 1.5 ns of hold at each edge, and its input pad is slower on a falling edge. The budget is therefore carried per edge.

.. list-table::
   :header-rows: 1

   * - Step
     - Rising edge
     - Falling edge
   * - Captures
     - ``trg_d`` bits 11:6, ``rdo_d`` bits 7:4
     - ``trg_d`` bits 5:0, ``rdo_d`` bits 3:0
   * - Data launched by
     - rising ``core_clk`` edge at the BC start
     - falling ``core_clk`` edge half a BC later
   * - Setup at the pins (8.32 - 5.0)
     - 3.32
     - 3.32
   * - Hold at the pins (4.16 - 1.5)
     - 2.66
     - 2.66
   * - Setup after 0.75 uncertainty
     - 2.57
     - 2.57
   * - Hold after 0.05 uncertainty
     - 2.61
     - 2.61
   * - Receiver input pad
     - setup loses 0.96
     - hold loses 0.96
   * - Setup left for the on-chip mismatch
     - 1.61
     - 2.57
   * - Hold left for the on-chip mismatch
     - 2.61
     - 1.65

Data and forwarded clock are launched by ``core_clk`` registers of one ``ptt_ddr_out`` cluster under the same last clock buffer, and each pin leaves through the same gate type and output pad type. The 0.3 ns relation between ``bc_clk`` and ``core_clk`` therefore does not enter. What is left must cover OCV on the launch registers and output pads and the rise-fall difference of the output pad, and an estimated 1.2 ns of hold remains on the falling edge after OCV.

The hold window of the rising forwarded edge ends at a data change launched by the falling ``core_clk`` edge, and the hold window of the falling forwarded edge ends at one launched by the rising edge. A duty-cycle error of ``core_clk`` at the registers therefore moves the two hold figures by the same amount in opposite directions. Setup is not affected, because each edge and the data change before it come from the same ``core_clk`` edge type.

Sign-off timing checks 5.0 ns of setup and 1.5 ns of hold at the pins on both edges. The receiver's pad difference is outside that check, so the reported margin must exceed 0.96 ns for setup at the rising edge and for hold at the falling edge.

On the routed chip of ``runs/route_third.rst`` the falling edge kept only 0.575 ns of hold at the slow corner, not the estimated 1.2 ns: the forwarded clocks' falling edge comes from a falling-edge register, which sees ``core_clk`` through the input pad's slower falling edge, while the data it must not overtake is launched on the rising edge. The ECO stage (``flow/eco.tcl``) therefore puts one ``sg13g2_dlygate4sd3_1`` ahead of each data bit's XOR on its rising-edge input. This moves only the rising-edge launches, which have the most setup to spare at the rising edge; the falling-edge launches and the forwarded clocks keep their paths. The margins after it are in ``runs/route_fourth.rst``.

Pad ring and floorplan
----------------------

The die is pad-limited. The south edge carries the 35 signal pads of the hit links and the trigger output in the order of the FPGA board that the chip replaces, from west to east, with supply pads between the groups:

``lnk0`` | ``vdd_s0`` ``vss_s0`` | ``lnk1`` | ``iovdd_s0`` ``iovss_s0`` | ``trg`` | ``iovss_s1`` ``iovdd_s1`` | ``lnk2`` | ``vss_s1`` ``vdd_s1`` | ``lnk3``

Every signal group is ordered ``d[0] d[1] d[2] clk d[3] d[4] d[5]``. The north edge carries the clock, downlink and readout pads, the west edge the reset and test inputs, and the east edge the scan outputs. The full pinout is given in the Savonlinna-PTT integration notes.

The pad ring sets the die width and the starting utilization sets its height in release 1.x. Release 2.0 keeps the resulting core height (section Clock gating for power). The floorplan script sizes the core for 52% utilization from the synthesized netlist and counts every flop at the area of its scan flop. The figures below come from the flow's synthesis of commit 415b39e, which includes the deskew staging of commit e37173f, and from the placement of that netlist with the setup repair (run record ``runs/place_repair.rst``).

.. list-table:: Die size
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - South edge pads
     - 43
     - 35 signal and 8 supply pads
   * - Die width
     - 4,092.00 um
     - 43 x 80 um of pads, 12 fillers of 1 um between the supply pads and their neighbours, 2 x 180 um of corner cells and 2 x 140 um of bond pad and seal ring offset
   * - Core width
     - 3,397.92 um
     - 4,092 um less 2 x 347.04 um, in whole sites. The core starts 180 + 140 um of pad ring and 27 um of core ring space from the west edge, rounded up to whole sites
   * - Macro area
     - 453,648 um\ :sup:`2`
     - about 28,100 + 3 x 79,700 + 2 x 93,200 um\ :sup:`2` from the macro outlines, as summed by the floorplan script
   * - Planned standard-cell area
     - about 455,000 um\ :sup:`2`
     - Estimate before synthesis, about 4,600 scan flops at 63.5 um\ :sup:`2` (``sg13g2_sdfrbpq_1``) and about 26,400 other cells at about 6.2 um\ :sup:`2`
   * - Synthesized standard-cell area
     - about 488,000 um\ :sup:`2`
     - 26,475 standard cells with 6,499 flip-flops, before scan. Without the buffers, which the floorplan step removes, 24,691 cells of 474,244 um\ :sup:`2`, or 568,579 um\ :sup:`2` with every flop at its scan-flop area
   * - Core height
     - 582.12 um
     - (453,648 + 568,579) um\ :sup:`2` / (0.52 x 3,397.92 um) = 578.5 um, rounded up to 154 rows of 3.78 um
   * - Edge needed by the west pads
     - 560 um
     - 7 pads of 80 um
   * - Die height
     - 1,277.64 um
     - 582.12 um + 2 x 347.76 um. The core starts 180 + 140 + 27 um from the south edge, rounded up to whole rows
   * - Die area
     - about 5.228 mm\ :sup:`2`
     - 4,092.00 x 1,277.64 um
   * - Placed standard cells
     - 29,468
     - 25,993 without buffers, with 6,499 scan flops and 39 lockup latches, 607,064 um\ :sup:`2` of cells, utilization 53.6% after repair (cells and macros over the core)

The lower left corner of the core lies at (347.04, 347.76) um. The die is 12 um wider than the estimate of 4.08 mm, because a 1 um filler stands between each supply pad and its neighbours. The synthesized design holds 6,499 flip-flops against the estimated 4,600, so the core is about 67 um taller than the planned 515 um and the die about 1.28 mm high instead of about 1.2 mm. The planned area figures were estimates and are kept only for comparison.

The core height is above the 560 um that the seven west pads need between their corner cells, so the west edge does not limit the height. Had utilization given less, the core would have been made high enough for those pads, at a correspondingly lower starting utilization. The east edge holds six pads and needs about 480 um.

The six macros form one row along the north edge of the core with their pins facing south. From west to east they are the two derandomizer SRAMs, a channel of about 120 um under the clock and control pads, the tower map and the three latency-buffer SRAMs. The halos are 40 um on the pin side and 20 um on the other sides. The row then needs 3,056 um of macros, 120 um of channel and about 120 um of halos between and beside the macros, about 3,300 um in all against about 3,400 um of core. With 40 um halos on every side it would need about 3,500 um and would not fit.

The standard cells fill the band south of the macros and their halos, about 350 um high under the latency-buffer macros and about 420 um under the others at the core height of 582.12 um. Each link's capture and FIFO write side is placed within about 100 um of its pads. The deskew lanes and logical-pad forming of the inner quadruplet sit west of the centre and those of the outer quadruplet east of it, with tower matching and the trigger output cluster at the centre above the trigger pads. The latency-buffer feeds run north from the centre, and the readout and control logic sits below the central channel. Signals route on Metal1 to Metal5, and Metal5 may cross the macros between the power straps. The floorplan script finds every object by query, and a check in CI holds the placed design to the utilization, keep-outs, pin sides, macro orientation, chains and routing layers.

The flow adds two steps to the stock placement. Before global placement it fixes every flop whose D or Q pin connects to an SRAM signal pin, that is the falling-edge input registers and the read data registers, in a fence of whole rows right under the macro's pin-side halo. The registers follow the order of the pins and fill the fence to half, so that they can still be resized. Global placement then gathers their logic around them, and every later legalization keeps them inside the fence (``flow/preplace.tcl`` and ``flow/preplace_release.tcl``). Each DDR output's gate, a buffer that drives its pad and its two launch registers are placed in the same step on the two rows nearest its pad. The stock flow has no timing repair before the clock tree, so a setup repair with ideal clocks runs after ``repair_design`` and once more on the legal placement (``flow/place_repair.tcl``). The DDR output cells are kept out of this repair, because with ideal clocks their forwarded clock gets none of the delay of its register, gate and pad and the data beside it looks late.

Power grid
----------

Metal1 rails follow the standard-cell rows. Metal5 straps cross the SRAMs and connect to their Metal4 supply pins. TopMetal1 and TopMetal2 form the core ring and the upper mesh, and the ring is fed from every core supply pad (``vdd`` and ``vss`` on the south, north and east edges). The ``iovdd`` and ``iovss`` pads supply the pad ring only.

The static IR drop must stay within 2.5% of the supply on each rail (30 mV at 1.2 V). Because the chip is flat, this level has the whole budget. The strap width and pitch are set from the static IR analysis of the first placed database. Where a TopMetal2 line wider than 5 um runs beside another for more than 50 um, the two keep at least 5 um of space (the kit's rule TM2.bR). This holds in the ring and straps too. On the signed-off layout of release 1.0 (``runs/release.rst``) the static drop is 1.18% on VDD and 0.92% on VSS, and ``make tm2-spacing`` finds no TopMetal2 pair closer than 5 um.

Scan
----

Scan shift runs at 20 MHz from the ``bc_clk`` pad into all six roots. Four chains run from ``scan_in[3:0]`` to ``scan_out[3:0]`` and together cross all six clock domains. Where a chain passes from one clock tree to another, a lockup latch (``sg13g2_dllrq_1``) is inserted, because the trees have unequal insertion delays. With the 6,499 scan flops of the placed design (run record ``runs/place_repair.rst``), each chain holds about 1,625 flops. Release 2.0 has fewer flops and its chains hold 1,342, 1,346, 1,333 and 1,350 flops. The SRAMs and the clock gates are not part of the chains.

In test mode every domain takes its reset straight from ``rst_n``, through the multiplexer after each reset synchronizer, and the configured link resets are blocked. A pattern shifted through the triplicated ``LNK_RESET`` bits or the synchronizer stages therefore never resets a domain during shift. No chain ends on the first stage of a synchronizer. ``make scan-shift`` checks this on the final netlist: it shifts zeros, ones, alternating and random patterns through every chain and finds that none of the 1,419 reset nets falls during shift (``runs/release.rst``).

Deskew register access
----------------------

The three copies of the 48 pad settings are spread over the whole deskew area. At the first placement one clamped write value fanned out to all of them through long buffer chains (run record ``runs/place_first.rst``). ``ptt_deskew`` therefore stages register access per link group of twelve lanes. The write value is registered once per group and the write enable of each pad once per pad, so a ``DESKEW`` write lands one core cycle later than other register writes, as the specification gives. Register reads are selected within each group first and then across the groups, and the correction flags are ORed per group before they are combined for ``SEU_COUNT``.

Deskew depth
------------

``DESKEW_TAPS`` sets the length of every deskew lane and is the one sizing parameter of the design. Values from 12 to 36 are accepted, and the design uses 36 taps (12 BC). The delay setting of each pad is clog2(``DESKEW_TAPS`` + 1) bits wide, and a written value above ``DESKEW_TAPS`` is clamped. At 36 taps the delay field of the ``DESKEW`` registers is 6 bits wide, as the specification gives.

The value was chosen by this rule:

#. The synthesis recipe is fixed before any cells are counted, and the deskew unit is synthesized alone to measure the cells per tap.
#. From the first full synthesis, ``DESKEW_TAPS`` is set to the value from 12 to 36 that brings the placed cell count nearest to 31,000.
#. If 36 taps still fall short, 36 is used and the planned size of about 31,000 cells is corrected in this plan to the measured figure. Nothing is added or removed to reach a size.

Unit syntheses of ``ptt_deskew`` gave 6,457 cells at 24 taps and 8,267 cells at 36 taps, about 75 cells a tap for the 48 lanes with their triplicated settings (run record ``runs/deskew_taps.rst``). The accepted range therefore moves the cell count by about 3,500 cells. Every accepted value falls short of 31,000 placed cells, so 36, the largest accepted value, was chosen.

The placed cell count in the die size table (section Pad ring and floorplan) is therefore the measured figure. The planned size of the design is corrected to about 29,500 placed cells, not 31,000.

Release 2.0 keeps 36 taps in a shorter line of one entry per BC (section Clock gating for power), which removes 1,144 flops from the deskew unit. Its planned size is corrected again to the measured 31,420 placed cells (run record Release 2.0, ``runs/release_2_0.rst``). Nothing is added to reach 31,000 cells.

Parity check as an ECO (release 1.1)
-------------------------------------

Release 1.1 adds the latency-buffer parity check to the routed database of release 1.0, so that release 1.0 stays buildable as it was. The ECO files (``eco/lbuf_parity.patch``, ``eco.mk``, ``flow/eco_parity.tcl``, the ``scripts/eco_*`` scripts and ``signoff/ptt_chip_parity.toml``) stay in commit 95eb2c2, from which release 1.1 is built, and are not part of release 2.0's sources. Release 2.0 has the parity check in its RTL (commit 44a62db). ``eco/lbuf_parity.patch`` changes a copy of the RTL, the testbench and the reference model in ``build/parity_src``. The patched RTL adds ``ptt_lbuf_parity``, with one XOR tree per word on the registered read data and the saturating count, three registers for ``derand_write_word[106:104]`` that load every cycle, and ``LBUF_PARITY`` on the read multiplexer of ``ptt_l1``. ``make parity-gds`` builds the ECO in the flow variant ``parity`` in these steps:

#. The patched copy is synthesized afresh with the flow's settings. This netlist is the one that equivalence is proved against.
#. ``scripts/eco_patch.py`` finds the 22 new registers in it and traces their inputs back to register outputs of release 1.0, which gives 198 cells.
#. ``flow/eco_parity.tcl`` reads the release 1.0 database and its extraction, creates the registers as scan flops and the cone cells under new names, and adds one ``sg13g2_a21o_1`` ahead of each ``reg_read_data`` register of ``ptt_l1``, since release 1.0 reads 0 at 0x0A.
#. Each cell is placed at the mean of the cells it connects to. A word's XOR tree stays within 90 um of that word's read data registers, and the rest of the logic within 150 um of the L1 queue.
#. A register of release 1.0 with less than 1 ns of setup slack, or more than 30 um from the new cell, feeds the new cells through a buffer of its own. The new registers take their clock from new leaf buffers hung on the inputs of nearby leaf buffers, and their reset and scan enable from last-level nets. Where every such net nearby has 8 loads, one load moves behind a new buffer beside it.
#. The new registers go into scan hops between two registers of one ``core_clk`` tree and edge, so no lockup latch is added. The three tie cells on ``A_DIN[42:40]`` of derandomizer SRAM 1 give way to the new falling-edge registers.
#. The new cells are legalized with every cell of release 1.0 locked, only the new nets are repaired, and new nets longer than 150 um get double spacing. The changed nets are routed again incrementally, antennas are repaired, and the fill is put back around the new cells.
#. The final report, GDS, seal ring and fill follow as for release 1.0.

The cells went where their logic is. The XOR trees lie beside the read data registers of the three latency-buffer macros (x about 2,600, 3,070 and 3,530 um), bits 106:104 and their gating lie 150 um east of the SRAM 1 registers, and the count lies by the L1 queue (x about 1,830 um). The flags are the only long new nets, at about 0.7, 1.2 and 1.7 mm. Bits 106:104 are kept out of the ``tag_valid[2]`` enable tree, whose path is the chip's worst. The run record ``runs/eco_parity.rst`` gives the runs and figures.

Clock gating for power (release 2.0)
------------------------------------

Release 2.0 is built again from synthesis, with the same outline, pad ring, macro row, power grid and core as release 1.x. Its goals are at most 50 mW in the workload run (``test=workload``, typical corner, ``func`` mode) and setup WNS at the slow corner of at least +0.085 ns, release 1.1's figure. Both are goals of the sign-off configuration. Release 1.1 used 73.8 mW in that run (sign-off of the release 1.1 release run, ``runs/release_1_1.rst``, split by group in ``runs/power_baseline.rst``):

.. list-table:: Power of release 1.1
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Clock network
     - 29.6
   * - Registers
     - 32.4
   * - Logic
     - 2.4
   * - SRAMs
     - 1.8
   * - Pads
     - 7.7
   * - Total
     - 73.8

The clock network and the registers make up 62 mW of it (84%), and both fall where the clock stops at registers that do not load.

RTL changes
~~~~~~~~~~~

The sources start from release 1.1's, with the parity check folded into ``rtl/`` (commit 44a62db). Three RTL changes prepare and add the gating:

#. ``scan_en`` reaches every unit with triplicated settings (``ptt_cfg_tmr``, ``ptt_ctl``, ``ptt_l1``, ``ptt_lnk_fifo``, ``ptt_tower`` and ``ptt_deskew``) as the test enable of the gates in their triplicated registers (commit 44a62db).
#. Each copy of ``ptt_cfg_tmr`` is clocked through its own kept ``ptt_icg``. The gate opens on a write or where the copy differs from the vote in any bit, and the copy loads ``write_enable ? write_data : value``. The 67 triplicated registers of 543 bits thus have 1,629 copy flops behind 201 gates. The copies now share their data input, so their separate gated clocks are all that keeps synthesis from merging them, and the gates carry a keep attribute (design review, G1 and G2).
#. Each deskew lane holds one entry per BC, (``DESKEW_TAPS`` + 2) / 3 = 12 entries at 36 taps, on its link's gated clock. Each link has one kept ``ptt_icg`` with enable ``word_valid`` of the link, high only in the cycle after the FIFO read phase, and a 2-flop read history that gives the age of the newest entry. Tap 3\ *n* + *a* shows entry *n* only when the newest entry is *a* cycles old, so every hit leaves the lane in the same core cycle as from release 1.1's 36-flop line (design review, G3 and G4). The 48 lines need 576 flops instead of 1,728, and the deskew unit loses 1,144 flops. The four link gates are kept apart although their enables are equal in operation, so that an upset in one disturbs one link only. Release 1.1's lane is kept as the reference of the proof (``tests/cases/ptt_deskew_lane_r11.sv``).

Synthesis
~~~~~~~~~

``flow/synth.tcl`` runs the flow's synthesis and, just before flop mapping, the Yosys pass ``clockgate``. It puts one ``sg13g2_slgcp_1`` in place of the feedback multiplexers of every bank of at least ``GATE_MIN_BANK`` = 8 rising-edge flops on the ``core_clk`` root that share one enable, and connects its test enable ``SCE`` to ``scan_en``. ``clockgate`` works on whole modules only, so the flops that must stay ungated (other clock domains and the DDR launch registers, ``UNGATED_FLOPS`` in ``flow/config.mk``) first lose their enables and keep their multiplexers. Falling-edge registers are never gated. The specification gives what stays ungated and why (section Clock gating).

A trial synthesis of release 1.1's RTL with this step gave 27 gates over 1,211 flops. The largest banks were these:

.. list-table:: Largest banks of the trial synthesis
   :header-rows: 1

   * - Flops
     - Enable
   * - 352
     - Latency-buffer SRAM write enable, which synthesis found equal to other enables
   * - 117
     - ``tag_valid[2]``, the derandomizer write word
   * - 96
     - Readout holding registers
   * - 63
     - ``lane_valid``, the tower candidates
   * - 56
     - ``reg_read``
   * - 8 x 27
     - The eight L1 queue entries

Placement and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

After global placement, ``flow/gate_place.tcl`` moves every gate to the centre of the registers it clocks, and legalization follows. Global placement pulls a gate towards its enable logic as much as towards its registers. At the centre the tree below the gate is shortest, so the gate sees the clock latest and its enable path loses the least of the cycle.

The clock tree is built through the gates. The falling-edge registers are not delayed, because their insertion was already 3.115 ns against 3.5 ns at the slow corner in release 1.1 (release 1.1 release run, ``runs/release_1_1.rst``). The tree builder treats a gate's clock pin like a macro pin: it builds one tree for the gates and one for the ungated registers, and hangs a tree of its own below each gate. On the trial, a bank of 352 registers behind one gate then reached its registers up to 0.6 ns after the ungated ones. Before the tree is built, ``flow/cts_gate_split.tcl`` therefore gives every cluster of at most 16 registers (``GATE_MAX_SINKS`` in ``flow/backend.mk``) its own copy of the gate, with the same clock, enable and test enable, placed at the cluster's centre. Each copy then drives one or two leaf buffers, and its registers come within about 0.15 ns of the ungated ones on average. The SRAM clocks hang on copies of register leaf buffers (``flow/cts_macros.tcl``), not on the higher buffers that feed the gates. Release 2.0 Trial (``runs/release_2_0_trial.rst``) gives the trees that were tried. The enable and test enable of every gate are timed against its clock as clock-gating setup and hold checks in both modes at every corner.

Method
~~~~~~

Each step is first run as a trial: synthesis, placement and the clock tree, then placed timing at the slow corner with scan flops, gates, OCV and uncertainty, and a placed power estimate by unit. The full run to the routed and signed-off chip follows the trial. The floorplan keeps release 1.x's core height with ``CORE_HEIGHT`` = 582.12 in ``flow/config.mk``, and ``flow/floorplan_size.tcl`` computes the starting utilization from it (specification, section Clock gating).

Margin recovery and spare cells (release 2.1)
---------------------------------------------

Release 2.1 is release 2.0's function, cycle for cycle at every port in normal operation. It is built again from synthesis in the same pad ring, outline (die 4092.00 x 1277.64 um, core 3397.92 x 582.12 um), macro row and power grid, and the testbench, reference model and SRAM model stay release 1.1's and locked. As in release 2.0, the deskewed hits after a BC phase slip differ from release 1.1's until the per-BC lines have flushed (specification, section Clock gating). Release 2.1 makes three changes. The gated clock tree is balanced, setup margin is won back where release 2.0's worst paths are limited, and spare cells are placed for metal-only changes.

Release 2.0 closed with +0.115 ns of setup at the slow corner, less than half the 0.2495 ns setup uncertainty of ``core_clk``. Release 2.1 sets these goals and targets. The release 2.0 figures come from its release run (run record Release 2.0).

.. list-table:: Goals and targets of release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Limit
   * - Setup slack, ``func``, slow corner, clock gate enables included
     - +0.115 ns
     - at least +0.25 ns (goal)
     - no negative slack
   * - Power, ``test=workload``, typical corner, ``func``
     - 41.44 mW
     - at most 42.5 mW (goal)
     - 
   * - Rising-edge ``core_clk`` skew, slow corner
     - 0.487 ns
     - at most 0.25 ns (target)
     - 0.6 ns
   * - ``core_clk`` insertion, slow corner
     - 3.286 ns
     - at most 3.15 ns (target)
     - 3.5 ns
   * - ``bc_clk`` mean insertion from the rising-edge mean of ``core_clk``, slow corner
     - +0.027 ns
     - within 0.1 ns (target)
     - 
   * - Hold buffers and delay cells
     - 1.07% of cell area
     - at most 0.5% (target)
     - 8%

The setup goal is about the setup uncertainty again. The power goal leaves about 1 mW over release 2.0, because nothing in release 2.1 saves power, and the control-register copies, the spare clock gates and the rebuilt gate branch each cost a little. Both goals are checks of the sign-off configuration (``signoff/ptt_chip.toml``, ``setup_slack_func_slow_1p08V_125C_ns`` and ``power_mw``). The targets are tighter than the specification's limits. ``make clock-report`` and ``make hold-share`` print each target beside its limit as a ``TARGET met`` or ``TARGET missed`` line. A missed target does not fail the check, and it is listed in ``tb/pending`` with its cause.

Clock tree
~~~~~~~~~~

In release 2.0 the tree builder took the clock pin of each clock gate for a leaf and hung the gate's own tree below it. The gated registers therefore came about 0.15 ns after the free ones, and the rising-edge skew of ``core_clk`` reached 0.487 ns at the slow corner. The builder also balanced the free register tree against the deeper gate branches with buffers of a single load, which delayed the falling-edge registers as well. ``flow/cts_gate_feed.tcl``, sourced from ``flow/post_cts.tcl`` once the tree is built and its nets over 8 loads are split, reworks the ``core_clk`` tree in these steps:

#. Each buffer below the first stage that drives a single buffer is bypassed, where the net above it has room for one more load (two buffers in the trial).
#. Every free rising-edge register gets a ``sg13g2_buf_4`` between it and its net, one buffer for the free registers of each net. On the first routed run of release 2.1 the free tree ran about 0.2 ns faster on the extracted chip than its estimate at the tree, while the gated branches, whose delay is mostly the gate's own, ran only 0.02 ns faster. The free registers there came 0.31 ns before the gated ones, and the rising-edge skew read 0.693 ns, over the 0.6 ns limit. The falling-edge registers, behind their inverters, keep the faster tree.
#. The gate branch is built again. Every clock gate is taken off the builder's branch, which then goes with its dummy loads, and the gates are clustered by place under new ``sg13g2_buf_16`` buffers, 8 gates a buffer, those buffers again 8 a buffer, and the top buffer sits by the root's driver on the root net (1, 6 and 46 buffers, against five levels of four gates a driver from the builder). No clock net then exceeds the Liberty fanout limit of 8, so the flow's later net split never puts a buffer ahead of the registers.
#. After the first timing repair, a gate whose enable is left with less than 0.3 ns of setup slack at the tree (``GATE_FEED_MARGIN``, against the +0.25 ns goal and the estimate's error) gets its clock back through one more buffer, and timing is repaired again. This is how no gate advances further than its enable's slack allows.

The falling-edge registers are not delayed and get no buffer ahead of them. ``bc_clk`` is then balanced to the rising-edge mean of ``core_clk`` by ``flow/cts_balance.tcl``, as in release 2.0.

The trial trees showed where the gains stop (run record Release 2.1 trial). ``sg13g2_slgcp_1`` is the kit's only clock gate with a test enable (``sg13g2_lgcp_1`` has none), and it is weak, so a gate with the two buffer stages below it takes about 0.5 ns, while the free tree needs about 1.3 ns to spread across the 3.4 mm core. A gate branch of three levels therefore still brings the gated registers about 0.1 ns after the free ones. Three other arrangements were tried on the trial trees and dropped. Feeding each gate from a branch buffer on a higher net of the builder's branch loaded those nets, which then ran 0.2 ns later, and left the skew at 0.42 to 0.52 ns. Lifting the gates a stage where the net above had room found no such net, because every driver of gates had four and the net above six buffers. Letting each gate drive its leaf buffers directly made the gated registers far later, because the gate is weak.

Setup margin
~~~~~~~~~~~~

Balancing the gates takes back setup that release 2.0 had from its late gated clocks (design review, M1), so the margin is recovered at the causes of release 2.0's worst paths. Its worst-path record (``make worst-paths``, ``func`` mode, slow corner) has these limiting classes:

.. list-table:: Limiting paths of release 2.0, slow corner
   :header-rows: 1

   * - Path
     - Setup slack (ns)
     - Change in release 2.1
   * - ``u_l1.head`` to ``u_l1.lbuf_read_address``, 27 stages, 24 of them logic
     - +0.115
     - Read address formed ahead of the start decision
   * - ``fall_data`` to ``rise_data`` of ``u_trg_out`` (DDR half period)
     - +0.145
     - Repair to the new margins
   * - A scan lockup latch into a tower register
     - +0.257
     - Repair to the new margins
   * - ``u_lbuf.g_memory[0].u_sram.macro_enable`` to ``A_MEN`` of all three 512x32 macros
     - +0.271
     - A control register for each macro
   * - ``fall_data`` to ``rise_data`` of ``u_rdo_out`` (DDR half period)
     - +0.280
     - Repair to the new margins
   * - The merged derandomizer control registers to ``A_REN`` and ``A_WEN``
     - +0.318 and +0.354
     - A control register for each macro
   * - L1 overflow count
     - +0.364
     - Repair to the new margins
   * - Clock gate enables of the ``u_rdo_out`` holding bank
     - +0.393
     - ``GATE_FEED_MARGIN`` and the repair

The address registers of the macros had about 0.94 ns and stay shared. Two RTL changes address the limiting classes:

#. The control registers of each SRAM wrapper (``macro_enable``, ``macro_write`` and ``macro_read`` in ``ptt_sram_lbuf`` and ``ptt_sram_derand``) sit in a falling-edge ``always_ff`` of their own with a ``(* keep *)`` attribute. Synthesis had merged them with the equal registers of the macros beside them, so in release 2.0 one register drove the control pins of all the macros of a unit over half a period. Each macro now has its own copy, and ``flow/preplace.tcl`` places it in the fence under that macro's pins with the other registers of the macro. This adds 9 flops (5,380 registers against 5,371), where keeping every shared macro input register apart would have added 35. ``make macro-regs`` checks on the synthesized netlist that no flop drives control pins of two macros and that each control flop lies in its macro's wrapper. It also checks that every macro input comes from a flop launching on the falling edge. ``make macro-regs-bad`` shows it failing on a netlist with the copies merged again.
#. ``ptt_l1`` forms ``lbuf_read_address`` as ``copy_start ? head_first : head_first + copy_index``. This is the value of release 2.0, since ``issue_index`` is 0 when ``copy_start`` is high, but the adder no longer waits for the start decision, which comes from the derandomizer room test.

The flow repairs setup to a margin of 0.4 ns at the clock tree and at global routing (``SETUP_SLACK_MARGIN``, 0.2 in release 2.0) and to 0.3 ns in the ECO (0.05 in release 2.0). The repair then works on every path under the +0.25 ns goal, with room for the difference between the flow's estimate and sign-off's extraction.

Spare cells
~~~~~~~~~~~

A metal-only change needs cells already placed near the logic it changes. ``flow/spare_cells.tcl``, sourced at the end of ``flow/preplace_release.tcl``, adds clusters of spare cells right after global placement, after the scan chains are stitched and the clock gates placed. Every standard-cell site must lie within 150 um of a cluster centre. The grid aims at 140 um, which leaves 10 um for the legalizer's moves and for the clusters moved off the macro row, and the script takes the grid with the fewest points over the standard-cell rows that meets this aim:

.. list-table:: Spare-cell grid
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Grid rows
     - 3
     - With 2 rows the half pitch of 145.5 um exceeds 140 um
   * - Row pitch
     - 194.0 um
     - 582.12 um / 3
   * - Largest column pitch
     - 201.9 um
     - 2 x sqrt(140\ :sup:`2` - 97.0\ :sup:`2`) um
   * - Columns
     - 17
     - 3,397.92 um / 201.9 um = 16.8, rounded up
   * - Column pitch
     - 199.9 um
     - 3,397.92 um / 17
   * - Clusters
     - 45
     - 51 grid points, less those whose part of the grid holds no standard-cell rows. Ten are moved off the macros, their halos and the SRAM-register fences to the nearest clear place within a pitch
   * - Cells
     - 900
     - 20 a cluster, 13,880 um\ :sup:`2` in the trial placement

Each cluster holds two reset flops (``sg13g2_dfrbp_1``) behind a clock gate (``sg13g2_slgcp_1``), one each of ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``mux2_1``, two ``sg13g2_inv_1``, one ``sg13g2_inv_8`` and one ``sg13g2_buf_8``, four ``sg13g2_tielo`` and one ``sg13g2_tiehi``. The 27 tied-low inputs of a cluster are spread over the four low ties, so no tie drives more than the fanout limit of 8. The specification gives the cells, their names and connections (section Spare cells).

The flops of a cluster are clocked from the cluster's gate, whose enable and test enable are tied low and whose clock pin joins the ``core_clk`` net that feeds most of the synthesized gates. The tree builder therefore makes it a sink like any other gate, the spare flops draw no clock power, and a metal-only change has a gated clock at hand by re-tying the gate's enable (design review, M2). The gate feed leaves the spare gates where the tree builder hung them, because their flops have no clock arrival. The spares are added after the scan chains are stitched, so no spare flop is a scan flop or on a chain. Timing sees the spare flops without a clock, because their gate's enable is a constant. This departs from the aim that timing sees a clock at every flop, and the clock report leaves the ``spare_*`` register clock pins out of its count for that reason.

The logic cells and ties are marked dont_touch (odb's do-not-touch flag), which the resizer, the tree builder and the ECO respect, so no repair removes or resizes them. The flops and the spare clock gate are left free, because a dont_touch cell on a clock net stops the tree builder. The database also refuses to disconnect or delete a dont_touch cell, so a metal-only change must clear the flag first (integration notes, section Release 2.1).

``make spare-check`` (``scripts/spare_check.tcl``) counts the clusters (40 to 60) and checks that each is complete: its cell list, the ties on every input, the dont_touch flags, the clocking through the cluster's gate, the flops off the scan chains, no spare cell inside a fence, and at most 8 loads on each tie. It then measures the largest distance from any site of any row to the nearest cluster centre against 150 um. ``make spare-check-bad`` removes the middle cluster and shows the check failing (192 um).

Method
~~~~~~

Each change is first run as a trial, as for release 2.0: synthesis, placement with the spare cells and the clock tree with both gate-feed passes and their repairs. The trial tree is judged with ``make clock-report`` at every corner, ``make trial-paths`` (the worst paths of the trial database in both modes at the slow and fast corners, with the clock gate enables as a group of their own) and ``make trial-power``. The trial's worst paths give the reason for each RTL change (run record Release 2.1 trial). The full run to the routed chip and its sign-off with the release bars follow, and their figures are in the run record Release 2.1. ``make macro-regs`` and ``make spare-check`` run with the own checks and in CI, where the spare check reads the placed database. The floorplan keeps ``CORE_HEIGHT`` = 582.12 as in release 2.0.

Candidate veto after a BC phase error (release 2.2)
---------------------------------------------------

After a BC phase error the hits in the deskew lines leave them at times counted in the old phase, so the candidates formed from them can be false or lost. Release 2.2 sends no candidate for 18 BC after the error (specification, section Candidate veto after a BC phase error). The window follows from the lane proof: the release 2.x lanes agree with release 1.1's 38 cycles after the last error (``make lane-slip-proof``), so the last deskewed BC that can differ is the twelfth after the flag, its fires and towers reach the thirteenth, and its candidate is loaded four BC later. A window of 17 loads covers that, and 18 leaves one BC.

The veto is a metal-only change of release 2.1, made from its spare cells on its final database. It needs five flops, about 16 gates for the count and 8 gates in front of the ``cand_tower`` registers, whose inputs have over 6 ns of setup slack. The count's cluster gates open on the existing phase-2 decode, which is high in exactly the cycle in which the error is flagged. Since about half of the spare outputs lie under other nets' Metal2 and cannot be reached, the cells are chosen by the free via landing points on their outputs, nearest cluster first, and the change spreads over 11 clusters. The changed nets are routed in a scratch session with every other net held as special wiring, and their wiring is copied back, so that the clock tree and the neighbours keep their wires. A neighbour is released only where the router cannot clear a violation against it. Hold can only be mended with spare buffers, and antennas only by jumpers to a higher layer, since no diode can be added.

The change is proved with its own sign-off configuration, which keeps every cell of release 2.1 (``frozen``: ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``) and proves the chip equal to a fresh synthesis of the patched RTL. The front-end fill of release 2.1 is reused as it is, so that only the masks of Metal1 to Metal5 and Via1 to Via4 change (``make gds-layers``).

Repairs in a new layout (release 2.3)
-------------------------------------

Release 2.3 is built again from synthesis in release 2.1's pad ring, outline, macro row and power grid, with the same flow and targets. Its RTL is release 2.2's, with the veto count in ``ptt_tower`` written into the RTL and scanned like every other register, and two repairs in ``ptt_ctl``:

- ``STATUS`` bits 3:0 load the synchronized overflow flags of the links in every cycle, so a reset of the link clears its bit and a write of 1 leaves it. Before the repair they were sticky in the core domain, so an overflow during the bring-up, before the BCR, stayed set for good and hid a later overflow.
- A read that finds a readback pending raises no ``reg_read``, so no unit acts on it and an ignored ``MAP_DATA`` read leaves ``MAP_ADDR``. The read is judged at the end of its packet, two BC before the readout judged it until now.

The scan stitch orders each chain segment as the snake over 50 um columns that its comment describes. The old sort took the height first and the column only for ties, so consecutive flops hopped across the whole width of their band. Shorter hops leave less wire and less shift-mode hold repair, where the hold-buffer target is missed. The mean and longest hop of the routed chip are measured with ``make chain-hops``.

Release 2.2's metal-only change no longer applies to the new layout. Its patches, flow scripts, make files (``veto.mk``, ``veto_bench.mk``, ``gds_layers.mk``) and sign-off configuration (``signoff/ptt_chip_veto.toml``) stay in the tree outside the build and CI, and run at commit bbe4f17, where ``rtl/`` is release 2.1's.
