Parity check ECO (release 1.1)
==============================

Release 1.1 adds the latency-buffer parity check (specification, section Parity check) to the routed and signed-off database of release 1.0 as a functional ECO. The runs below were made in a staged build folder that holds the release 1.0 database (sha256 26e7fa12...), at 8 threads, with ``flow/eco_parity.tcl`` as it stood before each run. The last run's script is the committed one, and the release run (``runs/release_1_1.rst``) repeated it from a clean checkout.

Patch and synthesis
-------------------

Synthesis of the patched RTL gave 26,881 cells against 26,554 for release 1.0 (sign-off counts 26,859 and 26,532 without the pad cells). The 22 new registers are the 16 count bits in ``u_core.u_l1.u_parity``, bits 106:104 of ``derand_write_word`` and bits 42:40 of the SRAM 1 wrapper's falling-edge registers. ``scripts/eco_patch.py`` traced their inputs back to register outputs: 198 cells (81 XNOR, 22 XOR and the count), reading 125 registers of release 1.0 (the 96 latency-buffer read data registers, ``copy_stale``, ``derand_write``, ``reg_write`` and ``reg_address``). With the 22 registers, synthesis gives the new logic 220 cells. The read multiplexer gains one ``sg13g2_a21o_1`` per bit and three decode gates, because release 1.0 reads 0 at 0x0A. The scan flops replace the registers one for one and no lockup latch is needed, so the ECO's budget of twice the synthesized cells is 478 cells (220 and the 19 multiplexer cells, doubled).

One register differs in a way the ECO does not follow: the fresh synthesis keeps ``u_core.u_deskew.reg_read_data[14]``, a register that stays at its reset value of 0 and that the synthesis of release 1.0 removed. Equivalence passes without it.

Trial before routing
--------------------

Every run first places the new cells and times them on placement parasitics, in the same session and before any wire is removed (``make parity-trial`` stops there). The figures of the last run, with both corners loaded:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Placed
     - After repair of the new nets
     - Routed (global-route estimate)
   * - ``derand_write_word[106:104]``
     - +0.508
     - +2.381
     - +1.050
   * - ``LBUF_PARITY`` count
     - +1.008
     - +0.712
     - +0.941
   * - ``reg_read_data`` of ``ptt_l1``
     - +2.300
     - +2.487
     - +3.800

The falling-edge registers of SRAM 1 read as untimed in that session, because the clock through the new inverters is not propagated there. A fresh session times them (below).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - First routed run: cells tapped on the nearest net with room, fill put back with ``filler_placement``
     - 0 router violations, but ``filler_placement`` filled over the 188,496 fill cells that had been put back (377,081 fill cells). Not signed off
   * - 2
     - Fill gaps filled by the script, row by row
     - Equivalence, frozen and every timing check passed except clock slew: 15 new clock pins at 193.6 ps at the typical corner, against 150 ps, on leaf nets up to 100 um away. Func setup at the slow corner +0.022 ns, 74 ps below release 1.0: the tap on ``copy_stale`` slowed the slew at ``_35367_``, which the tag_valid[2] enable tree passes, and a tapped reset net that drove buffers delayed 5,977 reset pins
   * - 3
     - New leaf clock buffers, each a copy of the nearest leaf buffer on that buffer's input net; registers with less than 1 ns of slack, or over 30 um from the tap, feed the new cells through a buffer of their own; reset and scan enable only from last-level nets
     - Clock slew passed. Func setup at the slow corner +0.060 ns, 36 ps below release 1.0. Two scan enable branches ran 1.7 mm, and the coupling of new wires raised the capacitance of the enable tree's nets by up to 3.4 fF
   * - 4
     - Full scan enable and reset nets split beside their nearest pin; bits 106:104 placed 150 um east of the SRAM 1 registers; each register's input gate kept within 20 um of it
     - Func setup at the slow corner +0.068 ns, 29 ps below release 1.0, from the coupling of the scan hop into ``derand_write_word[107]`` and the three 1.8 mm flags
   * - 5
     - New nets over 150 um routed at double spacing; the rising-edge registers stitched into a hop between two core_clk registers beside bits 106:104 in place of the hop into ``derand_write_word[107]``
     - Func setup at the slow corner +0.085 ns, 11 ps below release 1.0. Every other mode and corner within 9 ps. Signed off (below)

Result
------

@RESULT@
