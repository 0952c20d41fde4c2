Savonlinna-PTT interface
========================

Savonlinna-PTT takes the pad hits of two sTGC quadruplets over four hit links, aligns each pad in time, forms logical pads, pairs them into towers and sends one trigger candidate per bunch crossing (BC). It keeps every BC for 512 BC and reads out the windows that an L1 accept selects. This document gives what you see at the ports and registers, with the cycle timing and reset behaviour needed to verify the chip from outside.

RTL freeze
----------

The RTL of release 1.0 is frozen at commit e37173f, the last commit that changed ``rtl/`` before it. The routed runs after it (``runs/route_first.rst``, ``runs/route_second.rst``) called for changes to the flow, the constraints and the sign-off configuration only. Release 1.1 adds the parity check without touching ``rtl/``. Its patch changes a copy of the RTL, the testbench and the reference model, and the change is made as an ECO on the routed database of release 1.0 (``runs/eco_parity.rst``). The patch and the ECO scripts stay in commit 95eb2c2 and are not part of release 2.0's sources.

Release 2.0 is a new RTL version and is built again from synthesis. Its sources are release 1.1's with the parity check folded into ``rtl/`` (commit 44a62db) and the clock gating added (commit 061eb71, section Clock gating). The testbench, the reference model and the injecting model of the 512x32 macro are release 1.1's and are locked, so release 2.0 is verified against release 1.1's behaviour. The first full pass of release 2.0 from synthesis to sign-off passed without an RTL change (``runs/release_2_0.rst``), so the RTL of release 2.0 is frozen at commit 061eb71, the last commit that changed ``rtl/``. From then on any RTL change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

Release 2.1 keeps release 2.0's function, cycle for cycle at every port in normal operation, with the same difference after a BC phase slip (section Clock gating). Its RTL changes are for setup margin only, with their reasons in release 2.0's worst-path record and the trial of release 2.1 (run record Release 2.1 trial): each latency-buffer and derandomizer macro has its own control registers, and the L1 queue forms the same latency-buffer read address ahead of its start decision (implementation plan, section Margin recovery and spare cells). The chip also holds spare cells without function (section Spare cells). The testbench, the reference model and the SRAM model stay release 1.1's and locked. The RTL of release 2.1 is frozen as it stands at commit e5895cc, after its first full pass; no RTL file changed up to the release commit 49564b7.

Release 2.2 adds the candidate veto after a BC phase error (section Candidate veto after a BC phase error) as a metal-only change of release 2.1. Its RTL, testbench, reference model and 512 x 32 SRAM model are release 2.1's with the patches ``eco/veto_rtl.patch`` and ``eco/veto_bench.patch``.

Release 2.3 is built again from synthesis, with the veto in ``rtl/``, ``tb/`` and ``model/``. Its function is release 2.2's, except that ``STATUS`` bits 3:0 follow the link's overflow flag and a read that meets a pending readback is ignored before any unit acts on it.

Clocks and cycle numbering
--------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Use
   * - bc_clk
     - ``bc_clk``
     - 24.9498
     - Downlink capture, BC phase reference, scan clock in test mode
   * - core_clk
     - ``core_clk``
     - 8.3166
     - Everything else in the core
   * - lnk_clk0 to lnk_clk3
     - ``lnk_clk0`` to ``lnk_clk3``
     - 12.475
     - Capture of one hit link, asynchronous to the core
   * - trg_clk, rdo_clk
     - ``trg_clk``, ``rdo_clk`` (outputs)
     - 24.9498
     - Forwarded clocks of the trigger and readout outputs

The rising edges of ``bc_clk`` coincide with every third rising edge of ``core_clk`` (within 0.3 ns). Core cycles are numbered so that BC *m* spans core cycles 3\ *m*, 3\ *m*\ +1 and 3\ *m*\ +2, and cycle 3\ *m* starts at the ``core_clk`` edge that coincides with the ``bc_clk`` edge starting BC *m*. The position of a cycle in its BC (0, 1 or 2) is its phase. The core derives the phase from ``bc_clk`` and never from the moment a reset is released.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``bc_clk``, ``core_clk``
     - in
     - 1
     - Clocks
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset of the whole chip, active low
   * - ``lnk_clk0`` .. ``lnk_clk3``
     - in
     - 1
     - Forwarded clock of each hit link
   * - ``lnk_d0`` .. ``lnk_d3``
     - in
     - 6
     - Hit link data, SDR on the rising edge of its ``lnk_clk``
   * - ``ctl_d``
     - in
     - 4
     - Control downlink, one nibble per BC on ``bc_clk``
   * - ``trg_clk``
     - out
     - 1
     - Forwarded trigger clock
   * - ``trg_d``
     - out
     - 6
     - Trigger candidate, DDR
   * - ``rdo_clk``
     - out
     - 1
     - Forwarded readout clock
   * - ``rdo_d``
     - out
     - 4
     - Readout stream, DDR
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls, low in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains

Hit links
---------

Each link carries two chamber layers of six pads. Link *k* carries layer 2\ *k* and layer 2\ *k*\ +1, so links 0 and 1 form the inner quadruplet (layers 0 to 3) and links 2 and 3 the outer one (layers 4 to 7). A BC is sent as two 6-bit words on consecutive rising edges of ``lnk_clk``: word A (layer 2\ *k*, bit *i* is pad *i*) and then word B (layer 2\ *k*\ +1). A 1 is a hit. Data changes 1.5 to 6.2 ns after the rising edge of the link's clock.

The link has no frame marker, so word order and latency are set by alignment. While a link is in reset and for 32 to 48 BC after the reset ends, the front end sends the alignment pattern instead of hits: in every BC whose front-end BCID is a multiple of 16 it sends A = 0x3F and B = 0x21 (the marker), and in all other BCs A = B = 0x00.

After its reset, the capture logic takes the first 0x3F that is followed directly by 0x21 as word A of the marker BC, and writes the link's elastic FIFO (8 entries) with one entry per BC from then on. Nothing is written before the marker. The read side waits until the marker is at the head of the FIFO and then reads it in the first BC whose BCID is congruent to ``RD_BCID`` of that link modulo 16. From then on it reads exactly one entry per BC, at phase 0, and never re-centres. The link latency is therefore fixed by ``RD_BCID``: if the front end keeps its BCID equal to the chip's, the word pair sent in front-end BC *b* is read in core BC *b* + *L*, where *L* is congruent to ``RD_BCID`` modulo 16 and is the smallest such value that exceeds the transport delay to the FIFO head. Choose ``RD_BCID`` so that the FIFO keeps margin for drift in both directions (a fill of 3 to 5 entries).

A read from an empty FIFO (underflow) gives no hits for that BC and sets the link's underflow flag. A write into a full FIFO (overflow) is dropped and sets the overflow flag. The underflow flag is sticky in ``STATUS``. The overflow flag is held in the link's own clock domain and stays set until the link is reset. The fill level seen by the read side is in ``LNK_FILL``. Neither event re-aligns the link: an underflow holds the read pointer, so the link latency grows by one BC, and an overflow drops an entry, so it shrinks by one. Reset the link to align it again.

The link delivers no hits, to its lanes or to the latency buffer, while it is in reset and while it aligns, and it drops the hits read in the BC of its marker and in the 47 BC after it, which covers the rest of the pattern and the deskew flush.

Hit numbering
-------------

The 48 pads are numbered *p* = 6\ *l* + *i* for layer *l* (0 to 7) and pad *i* (0 to 5). The word pair read from link *k* in a BC gives pads 12\ *k* to 12\ *k*\ +11, word A first.

Deskew
------

Each pad has a delay setting *d* of 0 to ``DESKEW_TAPS`` core cycles (thirds of a BC) and a mask bit. A hit read in core BC *m* gets the deskewed time *s* = 3\ *m* + *d*, counted in thirds of a BC. Its deskewed BC is *s* div 3 and its third is *s* mod 3. A masked pad never has a hit. ``DESKEW_TAPS`` is 36 in this design (12 BC, the setting field is 6 bits), and a written delay above it is clamped to ``DESKEW_TAPS``, which readback returns.

A delay change takes effect in the core cycle after the write. Hits already inside the lane leave at the new tap, so a BC in flight can be lost or repeated. Change the delays of a link while it is masked or carries no hits.

Logical pads
------------

Layer *l* of a quadruplet is staggered by a quarter pad per layer (*l* mod 4 quarters). The 21 logical pads *j* = 0 to 20 of a quadruplet are the quarter-pad segments covered by all four layers. Logical pad *j* takes pad *i* = (*j* + 3 - *q*) div 4 of quadruplet layer *q* (0 to 3). Inner logical pads are 0 to 20 of layers 0 to 3 and outer logical pads 0 to 20 of layers 4 to 7.

A logical pad fires at deskewed time *s* when one of its layers has a hit at *s*, at least three of its four layers have a hit at *s*, *s*\ +1 or *s*\ +2, and it did not fire at *s*\ -1 or *s*\ -2. The window therefore starts at the earliest consistent hit, can cross a BC boundary, and gives one result, in the BC of its first third.

Towers and candidate
--------------------

Tower *t* = 8\ *i* + *n* (*i* = 0 to 20, *n* = 0 to 7) pairs inner logical pad *i* with outer logical pad *o* = min(max(*i* - 3, 0), 13) + *n*, giving 168 towers. A tower fires at deskewed time min(*s*\ :sub:`in`, *s*\ :sub:`out`) when both its logical pads fire with \|\ *s*\ :sub:`in` - *s*\ :sub:`out`\ \| ≤ 1 and its bit in ``TOWER_EN`` is set. In each deskewed BC the fired tower with the lowest index wins.

The winner's index addresses the 256 x 16 map (``MAP_ADDR``, ``MAP_DATA``). A map word holds the band in bits 7:0, the azimuth in bits 11:8 and a valid bit in bit 12. Bits 15:13 are spare. The candidate word is {band, azimuth}, 12 bits. It is 0xFFF (no candidate) when no tower fired, when the winner's map entry has bit 12 clear, or when its band is 0xFF. A lower-priority tower never replaces a winner whose map entry gives no candidate.

Trigger output
--------------

The candidate of deskewed BC *n* is sent in core BC *n* + 5. Bits 11:6 of the word are on ``trg_d`` from the start of that BC (phase 0) and bits 5:0 from half a BC later. ``trg_clk`` rises one core period after each BC start and falls one core period after each half-BC change, so each edge lies 8.32 ns after a data change and 4.16 ns before the next one. The receiver samples on both edges. With a hit at deskewed time *s* in the last third of BC *n*, the deskewed hits of that BC are complete in core cycle 3\ *n* + 4 (the hit reaches the forming logic 2 cycles after its deskewed time), and the first output edge comes at cycle 3\ *n* + 15, a latency of 11 core cycles plus the output pad delay, within the 15-cycle budget.

While the core is in reset, ``trg_d`` is all ones and ``trg_clk`` is low.

Control downlink
----------------

``ctl_d`` is sampled on each rising edge of ``bc_clk``. The nibble captured at the edge that starts core BC *k* belongs to BC *k*.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Function
   * - 0
     - L1A
     - L1 accept
   * - 1
     - BCR
     - BC counter reset
   * - 2
     - FRAME
     - High for every BC of a configuration packet
   * - 3
     - DATA
     - Packet bit, most significant bit first

A BCR in BC *k* makes the BCID of BC *k* + 1 zero. After ``rst_n`` the BCID is free until the first BCR. The BCID otherwise counts BCs modulo 4096. An L1 accept in BC *k* selects the window of ``L1_WINDOW`` + 1 latency-buffer entries that starts with the entry of BC *k* - ``L1_LATENCY`` and gets the next L1ID. The L1ID counts accepts from 0 after ``rst_n``, modulo 65536, including accepts that are lost.

A configuration packet is exactly 32 BC with FRAME high, followed by at least one BC with FRAME low. Its bits are: 31 write (1) or read (0), 30:24 register address, 23:16 zero, 15:0 write data (ignored on a read). A write takes effect in the second BC after the packet's last bit, that is, after the BC with FRAME low that ends the packet (BC *F*): from its first core cycle, or from its second for the ``DESKEW`` registers. A read returns a readback packet on the readout. The readback carries the register's value at the end of BC *F*. A frame of another length, or a nonzero bit in 23:16, sets the packet error flag and the packet is dropped.

Registers
---------

All registers are 16 bits. Configuration registers are triplicated and corrected every core cycle. Writes to read-only bits are ignored, and reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Reset
     - Bits
   * - 0x00
     - ``CHIP_ID``
     - 0x5054
     - read only
   * - 0x01
     - ``CONTROL``
     - 0x0000
     - 3:0 ``LNK_RESET`` (1 holds link *k* in reset)
   * - 0x02
     - ``STATUS``
     - 0x0000
     - 3:0 FIFO overflow of link *k* (cleared only by a reset of the link), 7:4 underflow, 8 BC phase error, 9 packet error, 11:10 zero, 15:12 link *k* aligned (read only, not sticky). Bits 9:4 are sticky and are cleared by writing 1
   * - 0x03
     - ``LNK_FILL``
     - 0x0000
     - 4 bits a link, link *k* in bits 4\ *k*\ +3:4\ *k*, read only
   * - 0x04
     - ``RD_BCID``
     - 0x8888
     - 4 bits a link, link *k* in bits 4\ *k*\ +3:4\ *k*
   * - 0x05
     - ``L1_LATENCY``
     - 0x0064
     - 8:0, in BC, 10 to 480
   * - 0x06
     - ``L1_WINDOW``
     - 0x0000
     - 1:0, window length minus one
   * - 0x07
     - ``SEU_COUNT``
     - 0x0000
     - Corrected configuration upsets, saturating, read only, any write clears it
   * - 0x08
     - ``L1_OVERFLOW``
     - 0x0000
     - L1 accepts lost because the queue was full, plus events sent stale, saturating, read only, any write clears it
   * - 0x09
     - ``L1ID``
     - 0x0000
     - L1ID of the last accept, read only
   * - 0x0A
     - ``LBUF_PARITY``
     - 0x0000
     - Release 1.1 and later: copied latency-buffer entries with at least one parity error, saturating, read only, any write clears it. Release 1.0 reads 0
   * - 0x10 to 0x1A
     - ``TOWER_EN``
     - 0x0000
     - Register 0x10 + *r* bit *b* enables tower 16\ *r* + *b*; bits above tower 167 read 0
   * - 0x1C
     - ``MAP_ADDR``
     - 0x0000
     - 7:0
   * - 0x1D
     - ``MAP_DATA``
     - none
     - A write stores the map word at ``MAP_ADDR``, a read returns it. ``MAP_ADDR`` then increments by one
   * - 0x40 to 0x6F
     - ``DESKEW``
     - 0x0000
     - Register 0x40 + *p* for pad *p*: 5:0 delay in core cycles, 15 mask

A register access never disturbs the trigger path. The map is read by tower matching once per BC and by a register access in another core cycle of the BC, so both always complete. Addresses that are not listed read 0 and ignore writes.

Latency buffer
--------------

Each BC writes one 96-bit entry made of three 32-bit words. Bit 31 of each word is even parity over its bits 30:0.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 30:0
   * - 0
     - 30:0 hits of pads 30 to 0
   * - 1
     - 16:0 hits of pads 47 to 31, 28:17 candidate word, 30:29 zero
   * - 2
     - 11:0 BCID, 19:12 winning tower (0xFF if none), 30:20 zero

The entry of BC *m* holds the hits read from the links in BC *m* (before deskew and the pad mask, after the link mask), the candidate, tower and BCID of deskewed BC *m*. It is written during BC *m* + 6 and holds 512 BC. An L1 accept copies its window to the derandomizer in the L1 order of arrival. An event is sent stale when its copy starts more than 500 BC after the BC of its first entry, or when any of its entries lies before the first BC after ``rst_n``, the BC in which the outputs start. A stale event is one derandomizer word with the stale flag set and the entry zeroed, and it counts in ``L1_OVERFLOW``. A window never mixes old and new data.

Parity check (release 1.1)
--------------------------

Release 1.1 and later check the parity of every latency-buffer word that the L1 copy reads. A word whose 32 bits hold an odd number of ones sets its flag in bits 106:104 of the derandomizer word that carries the entry (bit 104 for word 0). ``LBUF_PARITY`` counts the copied entries with at least one flag. An entry with errors in several words counts once, and a stale event, which reads nothing, has no flags and counts nothing. A write to ``LBUF_PARITY`` clears it, and an entry counted in the cycle of the write still counts, as for ``L1_OVERFLOW``. The count stops at 0xFFFF.

The flags and the count are defined for ``L1_LATENCY`` in its specified range of 10 to 480. With a smaller latency the copy can read an entry that has not been written since power-up, and its flags then mean nothing. Release 1.0 has no parity check, and bits 106:104 and register 0x0A read 0 there. Even parity finds every odd number of upset bits in a word and no even number.

L1 queue and derandomizer
-------------------------

L1 accepts wait in a queue of 8. An accept that finds the queue full is lost and counted in ``L1_OVERFLOW``, and its L1ID is skipped. Events are copied one at a time into the derandomizer (256 words of 128 bits). The oldest waiting accept is copied from the first BC in which the copy before it has ended and the derandomizer has room for all its words, and a copy ends within 3 BC. The derandomizer therefore never overflows, and an L1 accept while it is full waits in the queue. A word leaves the derandomizer two BC before its first byte is sent.

.. list-table::
   :header-rows: 1

   * - Bits
     - Derandomizer word
   * - 127:112
     - L1ID
   * - 111:110
     - Entry index in the window
   * - 109:108
     - Window length minus one (0 for a stale event)
   * - 107
     - Stale
   * - 106:104
     - Release 1.1 and later: parity error of latency-buffer word 2, 1 and 0 of the entry (zero when stale). Release 1.0: zero
   * - 103:96
     - Zero
   * - 95:0
     - Latency-buffer entry, word *k* in bits 32\ *k*\ +31:32\ *k* (zero when stale)

Readout
-------

The readout sends one byte per BC on ``rdo_d``: bits 7:4 from the start of the BC and bits 3:0 from half a BC later, with ``rdo_clk`` timed as ``trg_clk``. Between packets it sends 0x00. An event is the byte 0xA5 followed by each of its derandomizer words, most significant byte first (16 bytes each). A readback is the byte 0xB7 followed by the address (bit 7 zero) and the data, high byte first. A readback goes before every event that has not started by BC *F* + 3 and waits for the end of one that has. A read is ignored when an earlier readback has not started by BC *F* + 1. With the readout idle, a readback starts in BC *F* + 4, and the event of an accept in BC *k* starts in BC *k* + 4. While the core is in reset ``rdo_d`` is 0 and ``rdo_clk`` is low.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` low
     - 4 BC (100 ns)
     - Every domain, asserted at once and released on each domain's own clock within 3 of its cycles. Registers take their reset values, every link aligns anew, the latency buffer counts as empty and the map contents are free until the map is loaded again
   * - ``LNK_RESET`` bit *k* set
     - 4 BC
     - Link *k* alone: its capture stops, its FIFO empties, its read side returns to alignment and its lanes are masked. Other links, the trigger path and the readout run on. The link aligns again after the bit is cleared

Downlink bits captured from the fourth ``bc_clk`` rising edge after ``rst_n`` rises are accepted, and earlier ones are ignored. The trigger and readout outputs send their first BC, with their forwarded clocks, from the fourth or fifth ``bc_clk`` rising edge after ``rst_n`` rises, because the core waits for a ``bc_clk`` edge to find its phase. Before that they keep their reset values. After a link's reset ends (``rst_n`` rises or ``LNK_RESET`` is cleared), the link takes the first marker that starts 4 BC or more later, and it may also take an earlier one. In test mode (``test_mode`` high) every domain takes its reset straight from ``rst_n``, and ``LNK_RESET`` does not reach the link clock domains.

Test mode
---------

With ``test_mode`` high, ``bc_clk`` clocks every register and ``scan_en`` selects shift. The four chains run from ``scan_in[c]`` to ``scan_out[c]``. In normal operation ``scan_out`` is driven low. The shift clock runs at 20 MHz (50 ns). The tester applies ``scan_in`` 5 to 15 ns after the rising clock edge and strobes ``scan_out`` in the middle of the cycle, 15 ns before the next rising edge. It ignores the functional outputs while it shifts and, where it samples them, strobes them 5 ns before the next rising edge, since the DDR falling-edge registers launch at the falling clock edge, half a cycle in. Each synchronizer's first stage is followed on its chain by its own second stage.

Clock gating (release 2.0)
--------------------------

Release 2.0 gates the clocks of the rising-edge ``core_clk`` registers to save power. Every gate is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``. In normal operation the gating changes nothing that you see at the ports and registers, apart from the deskew lanes after a BC phase slip (below). Release 2.0 has 322 gates over 3,416 flops (run record Release 2.0, ``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1

   * - Registers
     - Gates
     - Enable
   * - Each copy of every triplicated configuration register (67 registers, 543 bits, 1,629 copy flops)
     - One per copy, 201 in all
     - A write to the register, or the copy differing from the vote in any bit of the word
   * - Deskew lines of the 12 pads of a link
     - One per link, 4 in all
     - ``word_valid`` of the link, which is high only in the core cycle after the FIFO read (phase 1)
   * - Every other bank of at least 8 rising-edge ``core_clk`` flops that share one load enable
     - One per bank, 27 in all, inserted by synthesis
     - The bank's load enable

Synthesis gives 232 gates over 3,416 of the 5,371 registers. Before the clock tree is built, the layout flow splits every gate of more than 16 registers into copies that share its enable and test enable, each placed among its own registers, so the chip holds 322 gate cells.

A copy of a triplicated register loads ``write_data`` on a write and the voted value otherwise. A copy that an upset has changed is therefore restored at the next ``core_clk`` edge, as in release 1.x, and the upset counts once in ``SEU_COUNT``.

These registers stay ungated:

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - Link capture and FIFO write side (``lnk_clk0`` to ``lnk_clk3``)
     - A gate and its buffer would add about 0.6 ns to a link clock tree of about 0.87 ns, against the 0.5 ns skew limit and the hold of the capture registers.
   * - ``bc_clk`` registers (downlink capture and BC phase toggle)
     - They load at every ``bc_clk`` edge and have no enable to gate.
   * - DDR launch registers of ``trg_d``, ``trg_clk``, ``rdo_d`` and ``rdo_clk``
     - Their timing against the forwarded clock rests on one shared last clock buffer, so the outputs run as in release 1.x.
   * - Falling-edge SRAM input registers
     - Their clock insertion is already 3.115 ns against the 3.5 ns limit.

In shift mode ``scan_en`` holds every gate open, so every gated register shifts at 20 MHz from the ``bc_clk`` pad like any other. The ``func`` mode holds ``scan_en`` and ``test_mode`` low. The gates are not scan cells and are on no chain.

Each deskew lane holds one entry per BC, (``DESKEW_TAPS`` + 2) div 3 entries (12 at 36 taps), instead of one per core cycle. An entry is loaded at the end of the cycle in which ``word_valid`` is high. A delay of 3\ *n* + *a* (*a* = 1 to 3) shows entry *n* only in the cycle in which the newest entry is *a* cycles old, and a delay of 0 is the hit itself. Every hit therefore leaves the lane in the same core cycle as in release 1.1, for every delay setting, and the deskew timing of section Deskew holds unchanged.

The one difference comes after a BC phase slip, that is a reload of the core phase counter in phase 0 or 2, which sets ``STATUS`` bit 8. Hits can then arrive 2 cycles apart, which one entry per BC cannot hold, and the deskewed hits differ from release 1.1's until the line has flushed.

Release 2.0 keeps release 1.x's die (4092.00 x 1277.64 um), pad ring, macro row, power grid and core (3397.92 x 582.12 um), so it fits the same package, bonding diagram and board. Its starting utilization in that core is 48.5% (Release 2.0 trial, ``runs/release_2_0_trial.rst``). A die sized for 52% starting utilization would be only about 40 um (3%) shorter, which would not justify a new bonding and package. The placed cell count of release 2.0 is 31,420 (run record Release 2.0, ``runs/release_2_0.rst``), and it replaces the planned size of about 31,000 placed cells. ``DESKEW_TAPS`` stays 36, its largest accepted value, and nothing is added to reach a size.

Spare cells (release 2.1)
-------------------------

Release 2.1 holds 45 clusters of 20 spare cells spread over the standard-cell area, for metal-only changes after release. They have no function: every logic input is tied, every output is open, and the clock of their flops stays gated off. Nothing that you see at the ports and registers depends on them. A cluster is numbered *n* from 0 to 44, and its cells are named ``spare_<n>_<role>``:

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Connections
   * - ``flop0``, ``flop1``
     - ``sg13g2_dfrbp_1``
     - ``D`` tied low, ``RESET_B`` tied high (inactive), ``CLK`` on the cluster gate's ``GCLK`` (net ``spare_<n>_gclk``), outputs open
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - ``GATE`` and ``SCE`` tied low, ``CLK`` a sink of the ``core_clk`` tree
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - Inputs tied low, output open
   * - ``a21oi``, ``o21ai``, ``xor2``, ``mux2``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``
     - Inputs tied low, output open
   * - ``inv0``, ``inv1``, ``inv8``, ``buf8``
     - ``sg13g2_inv_1`` (two), ``sg13g2_inv_8``, ``sg13g2_buf_8``
     - Input tied low, output open
   * - ``tielo0`` to ``tielo3``
     - ``sg13g2_tielo``
     - Drive the nets ``spare_<n>_low0`` to ``spare_<n>_low3``, which carry the cluster's 27 tied-low inputs, at most 8 each
   * - ``tiehi``
     - ``sg13g2_tiehi``
     - Drives the net ``spare_<n>_high`` to the two ``RESET_B`` pins

The cluster gate never opens, in normal operation or in shift mode, so the spare flops are never clocked. They are plain flops, not scan cells, and are on no scan chain. The spare gates come in addition to the gates of section Clock gating.

Candidate veto after a BC phase error (release 2.2)
---------------------------------------------------

A BC phase error means that a ``bc_clk`` edge reached the core in the wrong phase. The core reloads its phase counter to 2 and sets ``STATUS`` bit 8, and one BC lasts 2 core cycles (an early slip) or 4 (a late slip). Hits that are in the deskew lines or in the forming window at that moment leave them at times counted in the old phase, so the candidates formed from them can be false or lost. Release 2.1 sends such candidates as valid. Release 2.2 and later send no candidate instead, for a window of ``VETO_BC`` = 18 BC.

The internal flag ``phase_error`` is high for one core cycle, the cycle after the reload, in which the phase is always 2. A 5-bit count is loaded with ``VETO_BC`` in that cycle and counts down by one in each later phase-2 cycle, down to zero. While the count is not zero, every load of the tower candidate (in phase 1 of each BC) takes 0xFF, as if no tower had fired. The window therefore starts at the first candidate load after the flag, in the BC after the flag, and covers 18 loads. A second error reloads the count to 18, and ``rst_n`` clears it. The veto is held off while ``test_mode`` is high.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2 and later
   * - Tower candidate, in the 18 loads after a phase error
     - Winner, or 0xFF when no tower fired
     - 0xFF
   * - Candidate word on ``trg_d`` and in latency-buffer word 1, for those BCs
     - From the winner's map entry, or 0xFFF
     - 0xFFF
   * - Winning tower in latency-buffer word 2, for those BCs
     - Winner, or 0xFF
     - 0xFF
   * - Words already past the tower candidate when the error is flagged
     - As described below
     - As release 2.1
   * - ``STATUS`` bit 8, every other register and output
     - As in the sections above
     - Unchanged

The window length follows from the deskew depth (36 thirds), the forming window and the pipeline. Number the BCs from the slip on, in the new phase, so that the flag cycle is phase 2 of BC *f*, core cycle *e* = 3\ *f* + 2 (BC *f* is BC *S* of section Outputs after a slip below).

#. The deskew lanes agree with release 1.1's from 38 cycles after the last phase error, that is ``DESKEW_TAPS`` + 2 (``make lane-slip-proof``, proved at 36 and 31 taps, with a counterexample at 37 cycles). A hit reaches the forming logic 2 cycles after its deskewed time, so the last deskewed time that can differ is *e* + 35, in deskewed BC *f* + 12. The last hit read in the old phase, at a delay of 36, leaves release 1.1's line at that same time.
#. A logical pad fires at *s* from hits at *s* to *s* + 2, and its 2 thirds of history carry a changed fire 2 thirds further. A tower fires at the earlier of its two fires. The last fire and tower that can differ are at *e* + 37, in deskewed BC *f* + 13.
#. The tower candidate of deskewed BC *n* is loaded in phase 1 of BC *n* + 4. The last load that can differ is in BC *f* + 17.
#. The load in BC *f* + *k* sees the count 18 - (*k* - 1) and is vetoed for *k* = 1 to 18. Covering BC *f* + 17 needs a window of 17, so 18 leaves one BC of margin, and it would still cover a lane agreement of up to 43 cycles.

The history rule can carry a changed fire further while a pad starts a coincidence in at least one of every two thirds. The window covers such a run up to deskewed time *e* + 42, and no fixed window covers a longer one.

The design never reads and writes one SRAM macro in the same core cycle. The testbench checks this for the three latency-buffer macros: their model stops a run in which a macro sees both its read and its write enable at one clock edge.

In release 2.2 the five count registers are spare flops, not scan cells, and are on no scan chain, so scan does not test them. Release 2.3 scans them like every other register. With ``test_mode`` high the count cannot reach the candidate, so it is no unknown source in scan capture. Equivalence with the RTL is proved with ``test_mode`` and ``scan_en`` low.

Release 2.2 is made as a metal-only change of release 2.1: every cell keeps its master, name and place, the fill included, and the count and the veto are wired from release 2.1's spare cells (section Spare cells). The pinout, the pad cells and the port timing are release 2.1's. Release 2.3 synthesizes the count and the veto with the rest of the RTL.

Outputs after a slip
~~~~~~~~~~~~~~~~~~~~

A BC phase slip moves ``bc_clk`` against ``core_clk`` by one core period for good: from some edge on, every ``bc_clk`` edge comes one core period early (an early slip, the same as two periods late) or one core period late (a late slip). Call the BC whose starting edge moved BC *S*. The core sees the moved edge one cycle later and reloads its phase counter to 2 in that cycle, which raises ``phase_error`` for one cycle and sets ``STATUS`` bit 8. Counted from its phase-0 cycle, BC *S* therefore has two core cycles, phases 0 and 2, after an early slip, and four, phases 0, 1, 2 and 2, after a late one, with ``phase_error`` in its last cycle. BC *S*\ +1 starts at the moved edge, and so does every later BC. In this section BC *S* starts where it would have started without the slip. The ``bc_clk`` edge of BC *S* comes in the last cycle of BC *S*\ -1 after an early slip and in the second cycle of BC *S* after a late one, and the downlink nibble captured at that edge is the nibble of BC *S*.

The behaviour below was measured by simulation of the RTL of release 2.1 with ``eco/veto_rtl.patch``. The runs named are:

- T1: the workload run, seed 1, with an early slip in BC 9000 and a late slip in BC 9500 placed by hand, internal signals traced;
- T2: a run that places L1 accepts, a BCR and configuration packets by hand in and around slips, seed 1, and reads ``CHIP_ID`` with an early or a late slip in the BC of the readback's address byte or first data byte;
- T3: the forming run with ``+slips=6``, seed 2, without realigning the links first;
- T4: a run that fires towers in deskewed BCs *S*\ -5 and *S*\ -4 of a late slip in BC 6616 and an early slip in BC 6696, seed 1, pins traced;
- B1, B2: the bench's workload and forming runs with slips (``+test=workload ... +slips=12 +slip_pair +veto_check`` and ``+test=forming +slips=6 +veto_check``), seed 1.

.. list-table::
   :header-rows: 1

   * - Output or register
     - Early slip in BC *S*
     - Late slip in BC *S*
     - Until
     - Shown by
   * - Phase counter, ``phase_error``
     - Phases 0, 2 in BC *S*, flag in its second cycle
     - Phases 0, 1, 2, 2 in BC *S*, flag in its fourth cycle
     - End of BC *S*
     - T1
   * - ``STATUS`` bit 8
     - Set in BC *S*
     - Set in BC *S*
     - A write of 1 to bit 8, or ``rst_n``
     - B1 (``STATUS`` read every 1000 BC)
   * - Candidate on ``trg_d``
     - The word of deskewed BC *S*\ -5 is on ``trg_d`` in BC *S* and again in BC *S*\ +1, where the DDR output loads the held candidate a second time. ``trg_clk`` falls on its high half (below), so a receiver takes the high half twice in slot *S* and no word in slot *S*\ +1. Deskewed BC *S*\ -4 is loaded into ``cand_tower`` and replaced by the veto before its strobe, so it is never sent. Slots *S*\ +2 to *S*\ +19 carry 0xFFF
     - Slots *S* and *S*\ +1 carry deskewed BCs *S*\ -5 and *S*\ -4 as usual. Slots *S*\ +2 to *S*\ +19 carry 0xFFF
     - Slot *S*\ +19
     - T1, T4 (0x2D3 taken as 0x2CB), B1, B2
   * - ``trg_clk``, ``rdo_clk``
     - Rise one core period into BC *S* and fall one core period into BC *S*\ +1 instead of two and a half, since the falling register misses its phase-1 enable. No rising edge in BC *S*\ +1; rising edges come 3 and 5 core periods apart
     - BC *S* is four core periods long. The edges come one and two and a half core periods into it, as in every BC
     - End of BC *S*\ +1
     - T1, T4
   * - Data timing of ``trg_d``, ``rdo_d``
     - Changes at the start and the middle (1.5 core periods) of the two-cycle BC *S*
     - The high half of slot *S*\ +1 leaves at the second phase 2, three core periods into BC *S*, one core period before BC *S*\ +1 starts
     - End of BC *S*
     - T4
   * - Readout stream
     - Slot *S* carries the high nibbles of the bytes of BCs *S* and *S*\ +1, slot *S*\ +1 none: the stream is one byte short
     - The byte due in BC *S*\ +1 is never sent and the bytes after it come one BC early
     - End of BC *S*\ +1; a packet in flight loses its framing
     - T2: readback B7 00 50 54 received as B7 05 54 (early) and B7 00 54 (late)
   * - Downlink nibble
     - The nibble of BC *S* reaches no phase-1 slot: its L1A, FRAME and DATA bits are lost and its BCR acts. A frame across BC *S* is one bit short and sets the packet error
     - The nibble of BC *S*\ -1 is taken again in BC *S*: its L1A gives a second accept with the next L1ID, its BCR acts again and its frame bit is repeated. The nibble of BC *S* is lost
     - End of BC *S*
     - T2: accepts in BCs *S*\ -1 and *S* of an early slip gave one event, a BCR in BC *S* of an early slip gave BCID 0 from BC *S*\ +1, an accept in BC *S*\ -1 of a late slip two, an accept in BC *S* of a late slip none; ``STATUS`` 0xF300 after a read frame across an early slip; a BCR in BC *S*\ -1 of a late slip gave BCID 0 in BCs *S* and *S*\ +1
   * - BCID
     - Unchanged
     - Counts twice in BC *S*: the latency-buffer entries from BC *S* on carry the front end's BCID plus one, entry *S* that of BC *S*\ -1 plus two
     - Next BCR
     - T1 (BCID 1297 in BC 9500, 1299 in BC 9501), B1
   * - Latency-buffer write address
     - Unchanged
     - Counts twice in BC *S*: entries from BC *S*\ -5 on are written one address on, and the address of entry *S*\ -5 keeps what it held one turn (512 BC) before
     - ``rst_n``
     - T1 (address 268 in BC 9500, 270 in BC 9501), B1
   * - L1 windows
     - Unchanged
     - An accept after BC *S* takes its window from the stepped count: an entry of BC *S*\ -7 or earlier reads as the entry one BC later, and entry *S*\ -6 as what its address held 512 BC before. Entries from *S*\ -5 on read as specified
     - Accepts up to BC *S*\ -6 + ``L1_LATENCY`` + ``L1_WINDOW``
     - B1 (83 entries around slips read, 51 of them moved by a late slip)
   * - Latency-buffer candidate and tower
     - Entry *S*\ -4 repeats the candidate and tower of entry *S*\ -5, since BC *S* has no strobe. Entries *S*\ -3 to *S*\ +14: 0xFFF and 0xFF
     - Entry *S*\ -5 carries those of entry *S*\ -4, since the stage is loaded at both phase-2 cycles. Entries *S*\ -3 to *S*\ +14: 0xFFF and 0xFF
     - Entry *S*\ +14
     - B1, B2 (accepts on entries *S*\ -6 to *S*\ -4 after every slip)
   * - Latency-buffer hits
     - Unchanged
     - Unchanged
     -
     - B1, B2
   * - Link FIFO reads, ``LNK_FILL``
     - One read per BC. The read of BC *S* comes two core cycles after that of BC *S*\ -1, and ``LNK_FILL`` reads one lower
     - One read per BC, four core cycles after that of BC *S*\ -1. ``LNK_FILL`` reads one higher
     - For good; each slip moves the reads against the link clocks
     - T3: fill of link 0 from 6 to 5 at an early slip, back to 6 at a late one; with ``RD_BCID`` at its reset value link 2's FIFO overflowed (``STATUS`` 0xF104)
   * - Deskew lanes, logical pads, towers
     - Hits read up to BC *S* can leave the lanes at other thirds, up to deskewed BC *S*\ +12. No winner is loaded in BC *S*, and the collection of deskewed BC *S*\ -3 is lost
     - Hits read before BC *S* can leave the lanes at other thirds, up to deskewed BC *S*\ +12
     - Deskewed BC *S*\ +14, inside the veto
     - B1, B2 (every candidate from deskewed BC *S*\ +15 on as specified); B2 on release 2.1's RTL for the lost collection

Without the veto, release 2.1 sends in slot *S*\ +2 the candidate of deskewed BC *S*\ -4 after an early slip, because the first ``cand_tower`` load after the flag takes the winner of the BC before once more, and that of deskewed BC *S*\ -3 after a late slip. The bench's veto checks fire a tower there. In B2, slot *S*\ +2 carries 0xFFF after the early slip in BC 13726 and the late slip in BC 13533, where the same run on release 2.1's RTL sends 0x697 and 0xDC6.

The link FIFOs keep their fill only to within one entry of a slip, so ``RD_BCID`` must leave margin for it (section Hit links). The downlink and the readout lose or repeat a nibble and a byte at a slip and do not recover the framing of a packet in flight. The system should send nothing on the downlink around a suspected slip, and a BCR after a late slip.

Testbench after a slip
~~~~~~~~~~~~~~~~~~~~~~

The bench's model follows the table above, so no output comparison is held off. The bench holds back stimulus instead:

.. list-table::
   :header-rows: 1

   * - Check or stimulus
     - After a slip in BC *S*
   * - Every trigger slot
     - Compared with the model, vetoed slots included. Slot *S* of an early slip is expected to carry the high half twice and slot *S*\ +1 no word
   * - Veto checks (``+veto_check``)
     - A tower fired where release 2.1 would send a candidate: at the first vetoed load after an early and after a late slip, at the last vetoed load (deskewed BC *S*\ +14) and at the first load after the veto (*S*\ +15). Noise is off and no other track comes within three BC of the fired BC
   * - Forwarded clocks and data timing
     - Compared with the places in the table
   * - Readout bytes, latency-buffer entries, registers
     - Compared, with the BCID, the write address, the candidate stages and ``STATUS`` bit 8 as in the table
   * - Downlink frames, L1 accepts, BCR
     - Held back from the BC at which the bench decides to slip until the end of BC *S*\ +3 (of the second slip of a pair). The bench decides at a random BC and waits, at most 3000 BC, until the readout is idle and no accept is queued; *S* is then 6 BC on, or 44 with a veto check. Each interval is printed as it starts and ends. In B1 the downlink was held back in 691 BC over 12 slips, in B2 in 410 BC over 6 slips
   * - Tracks
     - Go on through every slip
