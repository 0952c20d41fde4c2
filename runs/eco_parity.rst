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

``signoff run signoff/ptt_chip_parity.toml --record`` on run 5 gave SIGNOFF PASS: 30 checks passed, and rebuilt, levels, faults and record (written) were not applicable. Equivalence with the fresh synthesis proved 6,522 of 6,522 registers, 12 of 12 outputs and 1,122 of 1,122 macro inputs. Frozen passed for ports, pins, pin order, outline and placement, with the three tie cells as its only exceptions. The bench, gate simulation of both netlists with the injecting SRAM model, coverage (99.2% of lines, 98.0% of branches), mutants (100% and 95%), DRC, LVS (26 of 26), antenna, routing and IR drop passed.

.. list-table::
   :header-rows: 1

   * - ECO figure (sign-off's ``frozen``)
     - Target
     - Run 5
   * - Cells added
     - at most 478
     - 326
   * - Cells removed
     - the three tie cells
     - 3
   * - Cells moved or resized
     - 0
     - 0 and 0
   * - Nets rerouted
     - at most 1,000
     - 729
   * - Fill cells under the new cells, removed, and put in the gaps
     - not counted
     - 1,403 and 118

The ECO added 198 cone cells, 22 scan flops, 19 read multiplexer cells, 3 clock inverters, 4 leaf clock buffers, 63 buffers for the isolated taps, 9 split buffers and 8 buffers from the repair of the new nets. 136 nets of release 1.0 were routed again because the new cells tap them, and the detailed router moved the wires of others beside them.

The worst new paths, from sign-off's database and parasitics (``make parity-timing``), at the slow corner:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup
     - Hold
   * - ``derand_write_word[106:104]`` (XOR trees and the run from the far macro)
     - +1.976
     - +1.151
   * - ``LBUF_PARITY`` count
     - +0.397
     - +1.031
   * - SRAM 1 registers of bits 42:40, ``A_DIN[42:40]``
     - +4.084, +2.542
     - +3.372, +4.921
   * - ``reg_read_data`` of ``ptt_l1``
     - +2.296
     - +0.788
   * - Scan inputs of the 22 new registers
     - +6.633
     - +0.565

Every new path has at least +0.3 ns of setup at the slow corner. Release 1.1 against release 1.0, sign-off's figures, TNS 0 in both:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - WNS 1.0
     - WNS 1.1
     - Worst hold 1.0
     - Worst hold 1.1
   * - func
     - slow
     - +0.096
     - +0.085
     - +0.336
     - +0.338
   * - func
     - typ
     - +1.347
     - +1.367
     - +0.179
     - +0.181
   * - func
     - fast
     - +1.759
     - +1.751
     - +0.090
     - +0.092
   * - shift
     - slow
     - +9.217
     - +9.248
     - +0.278
     - +0.278
   * - shift
     - typ
     - +8.912
     - +8.934
     - +0.138
     - +0.138
   * - shift
     - fast
     - +8.748
     - +8.765
     - +0.051
     - +0.051

The worst path is still the ``tag_valid[2]`` enable tree into ``derand_write_word[61]``, which no new cell loads. It lost 11 ps to the coupling of rerouted wires beside its buffers (``fanout4482``, ``fanout4484`` and ``fanout2259`` gained 1.7 to 3.3 fF).

Paths of release 1.0 that lost over 20 ps
-----------------------------------------

``make parity-timing`` compares the worst path at every endpoint of both releases in each mode and corner, and writes every endpoint that lost over 20 ps to ``build/eco_timing/compare.txt``. Their counts, with none of them failing:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast
     - Hold slow / typ / fast
   * - func
     - 1,713 / 1,227 / 860
     - 214 / 93 / 58
   * - shift
     - 1,472 / 1,177 / 846
     - 176 / 94 / 58

Most of them lie behind the nets that the ECO changed:

- The 16 ``reg_read_data`` registers of ``ptt_l1`` lost 0.6 to 1.4 ns to their new ``sg13g2_a21o_1`` and keep +2.296 ns or more.
- ``reg_address[3]`` and ``reg_address[4]`` had 8 loads on their register outputs, so one decode gate each moved behind a new buffer. The paths through them into ``u_core.u_deskew.group_value`` and ``write_pending`` lost about 353 ps and keep +0.270 ns or more, and register writes into ``u_tower`` and ``u_ctl`` lost up to 274 ps.
- The taps on ``reg_write``, ``reg_read`` and the address tree slowed the configuration write paths of ``u_tower`` and ``u_lnk_fifo`` by 20 to 160 ps.
- The scan hops whose nets were split or rerouted lost hold, most of all into ``macro_write_data[43]`` of SRAM 1 (0.352 to 0.219 ns at the fast corner), where the new falling-edge registers joined the chain.
- The rest are reset pins and paths beside rerouted wires, a few tens of picoseconds each.

The endpoints that lost over 20 ps and keep the least slack, func mode, slow corner setup and fast corner hold:

.. code-block:: text

   func slow setup: u_core.u_l1.derand_write_word[46]$_DFFE_PN0P_/D    0.2377 -> 0.2086 (-29.1 ps)
   func slow setup: u_core.u_tower.seu_corrected$_DFF_PN0_/D           0.2893 -> 0.2573 (-32.0 ps)
   func slow setup: u_core.u_deskew.group_value[1]$_DFFE_PN0P_/D       0.6238 -> 0.2703 (-353.5 ps)
   func slow setup: u_core.u_l1.derand_write_word[38]$_DFFE_PN0P_/D    0.3346 -> 0.3096 (-25.0 ps)
   func slow setup: u_core.u_deskew.group_value[3]$_DFFE_PN0P_/D       0.6963 -> 0.3431 (-353.2 ps)
   func fast hold:  u_core.u_derand.g_memory[1].u_sram.macro_write_data[18]$_DFF_NN0_/SCD  0.1870 -> 0.1537 (-33.3 ps)
   func fast hold:  u_core.u_derand.g_memory[1].u_sram.macro_write_data[43]$_DFF_NN0_/SCD  0.3518 -> 0.2189 (-132.9 ps)
   func fast hold:  u_core.u_ctl.reg_address[6]$_DFFE_PN0P_/SCD        0.3103 -> 0.2848 (-25.5 ps)

Picture
-------

.. image:: eco_parity_region.png

The strip from x = 1,560 to 4,170 um and y = 467 to 796 um (``make parity-picture``), with the new cells in red and the other cells in grey. From left to right: the count, the read multiplexer gates and bits 106:104 by the L1 queue, the flags' repair buffers in the channel, and the XOR trees beside the read data registers of the three latency-buffer macros at the top right.

Not done
--------

- A split that moves a load behind a new buffer picks the load nearest the new cell, not the one with the most slack. That choice cost the ``reg_address[3]`` and ``reg_address[4]`` paths about 353 ps, and they keep +0.270 ns.
- In the ECO session the falling-edge registers of SRAM 1 read as untimed, so the session's own report leaves them out. Sign-off and ``make parity-timing`` time them.
- The mutant draw of the release 1.1 configuration placed one of its 50 mutants in ``ptt_lbuf_parity`` (caught). The count's saturation and clear rest on the proof (``make parity-proof``), and the flags on the injection cases.
