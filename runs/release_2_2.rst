Release 2.2: candidate veto after a BC phase error
==================================================

Release 2.2 adds the candidate veto after a BC phase error (specification, section Candidate veto after a BC phase error) as a metal-only change of release 2.1. The count, its logic and the eight gates in front of the ``cand_tower`` registers are wired from release 2.1's spare cells on release 2.1's final database, and no cell is added, removed, moved or resized (``veto.mk``, ``flow/eco_veto.tcl``, ``flow/eco_veto_route.tcl``).

Release 2.2 was signed off on this staged build and had no clean release run. Release 2.3 builds the veto from synthesis (run record Release 2.3), and the make targets and scripts named here run at commit bbe4f17.

Release 2.1 reference
---------------------

``make gds NUM_CORES=14`` in a fresh clone of commit e586b4f, with an empty build folder, rebuilt release 2.1 in 94 min (shared with other runs). Its final database, ``build/flow/results/ihp-sg13g2/ptt_chip/eco/6_final.odb``, has the sha256 ``d69703ffa061969ba700b3e08d5a86f01e11e906395ba50d5d8ae4bfa0e923b0``, the same as the release run of release 2.1 from that commit, so the database is byte-identical. Its sealed GDS had the sha256 ``70f770ce51cac41f6a475284d498a39e37050a67111fc1d6138ef3b9a603f85a``, and the release run's was ``f47661a5...b4059f606``; the GDS files carry their write time. ``signoff run signoff/ptt_chip.toml`` on this build gave SIGNOFF PASS with 30 checks passed, and its figures equal the record: setup +0.36721 ns, hold +0.053086 ns, 41.775 mW.

Readings before the change
--------------------------

``scripts/veto_readings.tcl`` read release 2.1's final database at each mode and corner, one session each, at the corner's RC. It gives the setup and hold slack at the ``D`` input of each ``cand_tower`` register and at its ``winner`` source, at every net within four cells of the phase registers that carries ``phase == 2``, and at the ``phase_error`` register, the worst fast-corner hold of the registers within 60 um of each candidate cluster, and the clock arrival of the candidate clusters' flops with their gates opened on a scratch copy (the enable moved to the cluster's tie-high net in memory only).

.. list-table:: Setup and hold slack at the insertion points, release 2.1's final database (ns)
   :header-rows: 1

   * - Point
     - func slow
     - func typ
     - func fast
     - shift slow
     - shift typ
     - shift fast
   * - ``cand_tower[0]/D``
     - +7.016 / +0.626
     - +7.394 / +0.386
     - +7.614 / +0.243
     - +47.449 / +0.626
     - +47.827 / +0.386
     - +48.047 / +0.243
   * - ``cand_tower[1]/D``
     - +7.083 / +0.564
     - +7.430 / +0.353
     - +7.637 / +0.225
     - +47.516 / +0.564
     - +47.863 / +0.353
     - +48.070 / +0.225
   * - ``cand_tower[2]/D``
     - +6.864 / +0.745
     - +7.324 / +0.447
     - +7.570 / +0.278
     - +47.297 / +0.745
     - +47.756 / +0.447
     - +48.003 / +0.278
   * - ``cand_tower[3]/D``
     - +7.008 / +0.632
     - +7.392 / +0.388
     - +7.612 / +0.244
     - +47.441 / +0.632
     - +47.825 / +0.388
     - +48.045 / +0.244
   * - ``cand_tower[4]/D``
     - +7.105 / +0.576
     - +7.489 / +0.330
     - +7.690 / +0.189
     - +47.538 / +0.576
     - +47.921 / +0.330
     - +48.123 / +0.189
   * - ``cand_tower[5]/D``
     - +6.315 / +1.199
     - +6.981 / +0.710
     - +7.372 / +0.437
     - +46.748 / +1.199
     - +47.414 / +0.710
     - +47.805 / +0.437
   * - ``cand_tower[6]/D``
     - +7.080 / +0.566
     - +7.427 / +0.355
     - +7.635 / +0.226
     - +47.513 / +0.566
     - +47.860 / +0.355
     - +48.068 / +0.226
   * - ``cand_tower[7]/D``
     - +7.359 / +0.361
     - +7.628 / +0.203
     - +7.786 / +0.109
     - +47.792 / +0.361
     - +48.061 / +0.203
     - +48.219 / +0.109
   * - decode ``_17226_`` (2 pins)
     - +1.102 / +2.133
     - +4.050 / +1.204
     - +5.664 / +0.708
     - +41.535 / +2.133
     - +44.483 / +1.204
     - +46.097 / +0.708
   * - decode ``net2763`` (3 pins)
     - +1.102 / +2.133
     - +4.050 / +1.204
     - +5.664 / +0.708
     - +41.535 / +2.133
     - +44.483 / +1.204
     - +46.097 / +0.708
   * - decode ``net2764`` (8 pins)
     - +2.515 / +2.133
     - +4.830 / +1.204
     - +6.140 / +0.708
     - +42.948 / +2.133
     - +45.262 / +1.204
     - +46.573 / +0.708
   * - decode ``net2760`` (5 pins)
     - +1.102 / +2.359
     - +4.050 / +1.349
     - +5.664 / +0.808
     - +41.535 / +2.359
     - +44.483 / +1.349
     - +46.097 / +0.808
   * - ``phase_error`` register output
     - +6.763 / +0.627
     - +7.257 / +0.377
     - +7.538 / +0.242
     - +47.196 / +0.627
     - +47.690 / +0.377
     - +47.971 / +0.242

.. list-table:: Candidate clusters: worst fast-corner hold within 60 um, and clock arrival of their flops with the gates opened (ns)
   :header-rows: 1

   * - Cluster
     - Worst hold, func fast
     - Register
     - Flop arrival, slow
     - Flop arrival, fast
   * - 26
     - +0.244
     - ``u_core.u_tower.cand_tower[3]``
     - 1.933
     - 0.849
   * - 25
     - +0.237
     - ``u_core.u_lbuf.hit_stage[105]``
     - 1.772
     - 0.735
   * - 42
     - +0.156
     - ``u_core.u_ctl.packet[6]``
     - 1.775
     - 0.751
   * - 43
     - +0.109
     - ``u_core.u_tower.cand_tower[7]``
     - 2.020
     - 0.877
   * - 9
     - +0.168
     - ``u_core.u_forming_inner.delayed_once[13]``
     - 1.941
     - 0.854
   * - 27
     - +0.130
     - ``u_core.u_lbuf.cand_tower_stage[6]``
     - 1.932
     - 0.841
   * - 44
     - +0.174
     - ``u_core.u_lbuf.entry_payload[2]``
     - 1.956
     - 0.859
   * - 10
     - +0.165
     - ``u_core.u_lbuf.hit_stage[164]``
     - 1.980
     - 0.868
   * - 24
     - +0.164
     - ``u_core.u_lbuf.hit_stage[97]``
     - 1.802
     - 0.774
   * - 41
     - +0.139
     - ``u_core.u_rdo_out.pending_address[6]``
     - 1.814
     - 0.780

The ``winner`` to ``cand_tower`` paths have over 6.3 ns of setup at the slow corner, so a gate and several hundred micrometres of wire there cost nothing that matters. Their hold at the fast corner is +0.109 to +0.437 ns, which the gate in front only increases. The phase-2 decode nearest the phase registers (``_17226_``) and its two buffered copies feed the rest of the decode tree and have +1.102 ns of setup at the slow corner, and the leaf ``net2764`` has +2.515 ns. The spare flops see the clock at 1.77 to 2.02 ns at the slow corner, inside the 1.65 to 2.10 ns of the rising-edge registers in release 2.1's final report, so the used flops cannot widen the rising-edge skew.

The spare outputs were never routed, and the Metal2 of other nets passes over many of them. ``scripts/spare_access.py`` counts, for each open output of the candidate clusters, the via landing points on its pin that no other net's Metal2 comes within 0.40 um of. Of the 192 open outputs of clusters 8, 9, 10, 24, 25, 26, 27, 28, 41, 42, 43 and 44, 110 have at least 8 free points and 47 have none. No ``inv_1`` output can be reached (0 of 24), while every ``inv_8`` and ``buf_8`` output can, and 40 of the 48 flop outputs (``veto_access.txt`` of the veto variant's results). The change uses a cell only where its output has at least 8 free points, the threshold below which the first trial's router left every such output short or too close to a neighbour.

The change
----------

The count follows the RTL: with ``step`` = ``~phase_error & (count != 0)``, bit *k* of the next count is ``step ? (count - 1)[k] : phase_error & VETO_BC[k]``, where ``(count - 1)[k]`` is ``count[k]`` exclusive-nor any lower bit set. The five flops load under their cluster gates, whose enables take the phase-2 decode through a spare ``buf_8``, so they load in exactly the phase-2 cycles. Each ``cand_tower`` register holds the inverted tower, so its new ``D`` is the ``winner`` register's output AND ``pass``, with ``pass`` = ``(count == 0) | test_mode``. The flops' ``RESET_B`` goes to the nearest leaf of the ``cand_tower`` registers' reset tree with room for a load, and ``pass`` takes ``test_mode`` from the nearest buffer of its tree.

``flow/eco_veto.tcl`` places each function in the nearest cluster that has a cell for it with a reachable output, from a list of forms (a NAND2 with an inverter for an AND2, say). The release build uses 47 spare cells in 11 clusters: 5 flops for the count, the 3 other flops of the opened gates, which are clocked but drive nothing, 4 cluster gates, 3 ``buf_8`` (the decode to the gates, ``veto_step`` and ``veto_pass``) and 32 logic cells. The change touches 92 nets, 45 of them new and 47 of release 2.1: the eight ``winner`` outputs, ``phase_error``, the decode ``net2764``, five reset leaves, a ``test_mode`` buffer net and 31 tie nets of the used clusters (``veto_nets.txt``).

.. list-table:: Spare cells used, by cluster, with the function each serves
   :header-rows: 1
   :widths: 10 90

   * - Cluster
     - Cells
   * - 8
     - ``and2`` (``veto_zero012``), ``buf8`` (``veto_pass``), ``mux2`` (``veto_decrement4``), ``nor2`` (``veto_zero``), ``or2`` (``veto_pass_source``), ``xor2`` (``veto_decrement3``)
   * - 9
     - ``inv8`` (``veto_tower_d[7]``), ``mux2`` (``veto_next[2]``), ``nand2`` (``veto_tower_d[7]``)
   * - 10
     - ``inv8`` (``veto_next[3]``), ``nand2`` (``veto_next[3]``)
   * - 24
     - ``buf8`` (``veto_step``), ``mux2`` (``veto_next[4]``), ``nor2`` (``veto_step_source``)
   * - 25
     - ``a21oi`` (``veto_next[1]``), ``buf8`` (``veto_enable``), ``flop0`` (``veto_count[0]``), ``flop1`` (clocked, no function), ``gate`` (``veto_enable``), ``inv8`` (``veto_next[1]``), ``mux2`` (``veto_decrement2``), ``nand2`` (``veto_any0123``), ``o21ai`` (``veto_zero01``), ``xor2`` (``veto_decrement1``)
   * - 26
     - ``inv8`` (``veto_tower_d[1]``), ``mux2`` (``veto_tower_d[2]``), ``nand2`` (``veto_tower_d[1]``)
   * - 27
     - ``flop0`` (``veto_count[4]``), ``flop1`` (clocked, no function), ``gate`` (``veto_enable``), ``inv8`` (``veto_tower_d[6]``), ``nand2`` (``veto_tower_d[6]``)
   * - 41
     - ``inv8`` (``veto_next[0]``), ``nand2`` (``veto_next[0]``)
   * - 42
     - ``flop0`` (``veto_count[1]``), ``flop1`` (clocked, no function), ``gate`` (``veto_enable``), ``inv8`` (``veto_tower_d[5]``), ``nand2`` (``veto_tower_d[5]``)
   * - 43
     - ``flop0`` (``veto_count[2]``), ``flop1`` (``veto_count[3]``), ``gate`` (``veto_enable``), ``inv8`` (``veto_tower_d[0]``), ``nand2`` (``veto_tower_d[0]``)
   * - 44
     - ``and2`` (``veto_tower_d[3]``), ``inv8`` (``veto_tower_d[4]``), ``nand2`` (``veto_tower_d[4]``)

Sign-off's ``equiv`` proved the wired change equal to a fresh synthesis of the patched RTL, register by register, with ``scan_en`` and ``test_mode`` at 0.

Routing
-------

The changed nets are routed in a scratch session read from the patched DEF, in which every other signal net is made special with its wire's shapes, patches included, as special wiring. Only the changed nets are then routed, Metal1 to Metal5, and their wiring is copied opcode by opcode into the patched database (``scripts/veto_splice.py``), which checks that each copy has the same shapes as the scratch session's. Where a pass leaves router violations against a held net, the next pass releases that neighbour and routes it again, three passes at most.

.. list-table:: Routing passes of the release build (``6_0_veto_route_pass*.log``)
   :header-rows: 1

   * - Pass
     - Nets routed
     - Router violations
     - Antenna violations
     - Held nets in the violations
   * - 1
     - 92 changed
     - 12
     - 0
     - 9
   * - 2
     - 92 changed and 9 released
     - 0
     - 0
     - 0

The nine released neighbours are ``_05403_``, ``clknet_free_13`` (a leaf of the free ``core_clk`` tree with its registers), ``net3009``, ``net3181``, ``net4301``, ``net_split_429``, ``spare_41_low2`` (a tie net of a used cluster whose pins did not change), ``u_core.u_tower.g_enable[5].u_enable.next_value[6]`` and ``u_core.u_tower.u_map_address.copy_b[1]``. Each one's violation lay at a pin beside a pin of a changed net in the same cell, where the router placed the changed net's via too close to the held one's. The changed nets are routed on Metal1 to Metal3 only (R3 below).

Runs
----

The change was developed on the staged build of release 2.1 (``build/flow23``, commit 970f888's flow, the same spare clusters in another placement) and then run on the release 2.1 database above. Each run below decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Run
     - What ran
     - Result and what it decided
   * - D1
     - Staged build, clusters chosen by hand, the changed nets routed on Metal2 to Metal5 with every other net held
     - 147 router violations after the first pass and 23 after the twentieth. Every one of them lay on an output of a spare cell (``veto_next[2]``, ``veto_zero01``, ``veto_count[0]`` and others), which other nets' Metal2 covers. This led to the reach count of ``scripts/spare_access.py``
   * - D2
     - D1 with Metal1 open to the changed nets, and cells chosen by reach (at least 8 free landing points)
     - 1 violation left: ``_00854_`` (``winner[4]``) against the held ``_06853_`` at the pins ``A2`` and ``B1`` of one ``o21ai``, where the new wire took a ``Via1_XY`` beside the held ``Via1_YY``. Setting ``Via1_YY`` as the router's default via (D3) left the same violation
   * - D4
     - D2 spliced and signed off in part (``frozen``, ``equiv``, ``rtl``, ``routing``)
     - ``equiv`` passed in 68 s. ``routing`` failed with 110 minimum-area violations and 2 shorts: OpenDB's wire path iterator leaves out the patches, so the copy dropped those of the changed nets and the scratch session held the other nets without theirs (69,147 patches). Both now read the patches from the wire's raw data. ``frozen`` failed only on its ``except`` list, because the used spare flops and gates change no cell, place or sink of the clock tree, so the list was dropped
   * - R1
     - Release 2.1's database, the decode with the fewest pins (``_17226_``, 2 pins), three passes
     - 12 violations after the first pass, 0 after the second with 7 neighbours released. The extra load at the root of the decode tree cost the ``func`` setup at the slow corner 92 ps (+0.275 ns) and a gate enable 0.87 ns. The nearest leaf decode is used since
   * - R2
     - Release 2.1's database, the leaf decode ``net2764``, three passes
     - 13, 1 and 0 violations with 8 and then 9 neighbours released; setup +0.366 ns. Sign-off passed every check but two: ``antenna`` (three changed nets on Metal3, ratios 208 to 682 against 200) and ``electrical`` (six pins of ``veto_step`` at 2.571 ns against the 2.507 ns slew limit). Its DRC, on the GDS with release 2.1's front-end fill, passed
   * - R3
     - R2 with ``veto_step`` and ``veto_pass`` driven from spare ``buf_8`` cells, and jumpers to a higher layer (``repair_antennas -jumper_only``) before detailed routing
     - Pass 1 left 12 violations and no antenna violation, pass 2 none (table above). ``veto_step`` and ``veto_pass`` now meet the slew limit. The jumpers that ``repair_antennas -jumper_only`` put into the global routes did not survive detailed routing on Metal1 to Metal5 (3 antenna violations in a trial of this run, again after three rounds of jumpers on the routed nets), so the changed nets are routed on Metal1 to Metal3, where no lower-layer piece waits for an upper layer to join its driver. This is the build signed off below

A fresh seal-and-fill of the patched GDS also moved front-end fill tiles, since the via cells of the new wires are instances in the top cell, and ``make gds-layers`` failed on ``Activ.filler`` and ``GatPoly.filler``. The change now takes release 2.1's front-end fill tiles as they are (``scripts/seal_fill.py --reuse``), and the kit's metal fill is run again.


Sign-off
--------

``signoff run signoff/ptt_chip_veto.toml --record -j 12`` on the staged build gave **SIGNOFF PASS, 30 checks passed** (not applicable: rebuilt, levels, faults, and record, which it wrote), in about 16 min (its last check, ``drc``, ended at 940 s). The configuration includes the locked limits, proves equivalence against a fresh synthesis of the patched RTL (``make veto-synth``) and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against release 2.1's final database.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  rtl          6 of 6 items passed, 525 s
   PASS  antenna      1 of 1 items passed, 79 s
   PASS  electrical   19 of 19 items passed, 82 s
   PASS  slack        36 of 36 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 516 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  lvs          26 of 26 items passed, 739 s
   figures: ... power_mw=42.151 period_ns=8.3166 setup_slack_ns=0.36566 hold_slack_ns=0.052512 ...
   SIGNOFF PASS ptt_chip-veto: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen`` counts no cell added, removed, moved or resized and 100 rerouted nets. The four ``[[goal]]`` bounds on those counts and the release 2.1 goals (setup at least +0.25 ns, power at most 42.5 mW) pass. Of the mutants, every one of the 30 in the whole draw and the 20 in the control draw that changes behaviour is caught. Mutant 98 of the control draw, which asserts the read enable of latency-buffer SRAM 2 in every write cycle and survived every earlier release, is now caught by the latency_min run through the SRAM model's check.

Before and after
----------------

Release 2.1's column is the staged rebuild of release 2.1 (sign-off and own checks on the same build), release 2.2's the staged build above. Slack and power are sign-off's, clock figures ``make clock-report``'s at the slow corner in the ``func`` mode.

.. list-table:: Release 2.1 against release 2.2, sign-off and own checks of the staged builds
   :header-rows: 1

   * - Item
     - Release 2.1
     - Release 2.2
   * - Setup, func, slow (ns)
     - +0.367
     - +0.366
   * - Worst hold, func, slow (ns)
     - +0.261
     - +0.270
   * - Setup, func, typ (ns)
     - +1.338
     - +1.331
   * - Worst hold, func, typ (ns)
     - +0.124
     - +0.130
   * - Setup, func, fast (ns)
     - +1.716
     - +1.711
   * - Worst hold, func, fast (ns)
     - +0.054
     - +0.057
   * - Setup, shift, slow (ns)
     - +9.151
     - +9.164
   * - Worst hold, shift, slow (ns)
     - +0.261
     - +0.268
   * - Setup, shift, typ (ns)
     - +8.904
     - +8.911
   * - Worst hold, shift, typ (ns)
     - +0.124
     - +0.128
   * - Setup, shift, fast (ns)
     - +8.763
     - +8.768
   * - Worst hold, shift, fast (ns)
     - +0.053
     - +0.053
   * - TNS, every mode and corner (ns)
     - 0
     - 0
   * - bc_clk insertion, slow (ns)
     - 1.946
     - 1.947
   * - bc_clk rising edge skew, slow (ns)
     - 0.032
     - 0.032
   * - core_clk insertion, slow (ns)
     - 3.166
     - 3.175
   * - core_clk rising edge skew, slow (ns)
     - 0.467
     - 0.455
   * - core_clk falling edge skew, slow (ns)
     - 0.249
     - 0.246
   * - lnk_clk0 insertion, slow (ns)
     - 1.035
     - 1.035
   * - lnk_clk0 rising edge skew, slow (ns)
     - 0.011
     - 0.011
   * - lnk_clk1 insertion, slow (ns)
     - 0.847
     - 0.847
   * - lnk_clk1 rising edge skew, slow (ns)
     - 0.013
     - 0.013
   * - lnk_clk2 insertion, slow (ns)
     - 0.881
     - 0.881
   * - lnk_clk2 rising edge skew, slow (ns)
     - 0.019
     - 0.019
   * - lnk_clk3 insertion, slow (ns)
     - 0.924
     - 0.924
   * - lnk_clk3 rising edge skew, slow (ns)
     - 0.023
     - 0.023
   * - Power, workload, typical (mW)
     - 41.7753
     - 42.1513
   * - of it clock network (mW)
     - 18.3426
     - 18.4628
   * - Worst static IR drop (%)
     - 0.601917
     - 0.606167
   * - Worst static IR drop (mV)
     - 7.223
     - 7.274
   * - DRC violations
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Placed cells
     - 33056
     - 33056
   * - Registers
     - 5380
     - 5386
   * - Cell area (um2)
     - 671346
     - 671346
   * - Wire length (um)
     - 2.76359e+06
     - 2.77814e+06
   * - Mutants caught, all draw (%)
     - 100
     - 100
   * - Mutants caught, control draw (%)
     - 95
     - 100
   * - Line coverage (%)
     - 99.1892
     - 99.1979
   * - Branch coverage (%)
     - 98.8571
     - 98.8827

The power of release 2.2 is that of the patched testbench's workload run, which now carries 12 slips and holds the downlink back around them, so the two columns run different stimulus. By group (``make power-breakdown``, ``runs/power_r22.csv``) the clock network rose by 0.12 mW, most of it the 8 spare flops and 4 spare gates that now see the clock (the spare cells' share went from 0.151 to 0.283 mW), and the pads by 0.21 mW.

Worst paths through the new logic
---------------------------------

``make veto-paths`` reports the worst setup and hold path through each group of new nets on sign-off's database, one session per mode and corner (``build/checks_veto/paths``).

.. list-table:: Worst slack through the new logic (ns), setup / hold
   :header-rows: 1

   * - Group
     - func slow
     - func typ
     - func fast
   * - Decode to the cluster gates (``veto_enable``)
     - +4.029 / +2.615
     - +5.668 / +1.514
     - +6.583 / +0.930
   * - Count logic
     - +2.369 / +0.940
     - +4.781 / +0.547
     - +6.097 / +0.328
   * - ``veto_pass``
     - +2.752 / +2.484
     - +4.914 / +1.477
     - +6.097 / +0.899
   * - ``cand_tower`` gates (``veto_tower_d``)
     - +2.752 / +0.823
     - +4.914 / +0.488
     - +6.097 / +0.294

In the ``shift`` mode ``veto_pass`` is constant (``test_mode`` is high), and the other groups have over +42 ns of setup and the same hold as in ``func``. The worst hold through the new logic, +0.294 ns at ``cand_tower[4]`` at the fast corner, is above that register's +0.189 ns before the change, since its ``D`` now comes through a NAND2 and an inverter. No hold repair was needed.

Own checks
----------

Release 2.1's own checks on its staged rebuild all passed (``make own-checks``), with its three missed targets unchanged: rising-edge skew 0.467 ns, insertion 3.166 ns and hold buffers 1.74%. Release 2.2's own checks ran on the veto variant's database, GDS and sign-off run (``VETO_CHECK_VARS`` of ``veto.mk``). They were first run one by one and then as ``make veto-own-checks``, which ended with ``veto-own-checks: PASS``, and ``make veto-own-checks-bad`` ended with ``every check failed on its bad input``:

.. code-block:: text

   clock-report: PASS   (8 spare flops clocked; 5432 of 5432 register clock pins reached)
   TARGET missed slow core_clk: insertion 3.175 ns (target 3.15, limit 3.5)
   TARGET missed slow core_clk: rising-edge skew 0.455 ns (target 0.25, limit 0.6)
   TARGET missed hold buffers and delay cells 1.74% of standard-cell area (release target 0.5%)
   PASS final: utilization 56.9% of the core
   PASS 45 of 45 spare clusters complete   (47 used cells set aside)
   tmr-check: PASS 67 registers, 543 bits, 1629 copy flops on 201 clocks
   macro_regs: PASS 6 macros, 18 own control registers, 17 shared address registers
   scan_shift: PASS   (4 chains, 1343 to 1352 flops, as release 2.1)
   tm2_spacing: PASS
   PASS correlation: the flow is within 0.000 ns of sign-off in every mode and corner
   xcheck: PASS   (patched RTL)
   lane-slip-proof: PASS, at 31 taps: PASS, covers: PASS
   PASS veto_nets: sign-off counts the same 100 rerouted nets
   TARGET veto_nets: only the touched nets rerouted, missed by 9 neighbours
   PASS gds_layers: 13 differing, all allowed: Metal1.drawing, Metal2.drawing, Metal2.filler, Via1, Via2,
        Metal3.drawing, Metal3.filler, Via3, Metal4.drawing, Metal4.filler, Via4, Metal5.drawing, Metal5.filler
   power_breakdown: PASS 42.151 mW in 16 units, groups within 1% of sign-off

The per-layer comparison of the two sealed GDS files (``make gds-layers``, ``build/checks_veto/gds_layers.csv``) finds every base layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 identical, their fill included, and Metal1 to Metal5 and Via1 to Via4 differing: these are the masks a fab would remake. ``make gds-layers-bad`` shows it failing on Activ and TopMetal1 shapes added to release 2.1's GDS, and ``make veto-nets-bad`` shows the rerouted-net check failing on a database in which one untouched net lost its wire. The picture of the changed region (``make veto-picture``, ``runs/ptt_chip_veto.png``) shows the used spare cells and the wires of the changed nets.

The hand-off views of release 2.2 were written from the veto variant's database and sealed GDS and read back (``make views views-check VIEWS=build/flow/views_veto VIEWS_DB=... VIEWS_GDS=... SIGNOFF_OUT=build/signoff/ptt_chip-veto``): ``views_check: PASS, 0 failures``, and the pinout they write is identical to ``doc/pinout.csv``.

What failed
-----------

- Every routing set-up left violations at pins beside held neighbours (runs D1, D2, R1 to R3), so nine neighbours are rerouted with the changed nets, ``clknet_free_13``, a leaf net of the free ``core_clk`` tree, among them. The target of rerouting only the touched nets is missed by those nine and stands in ``tb/pending``.
- Jumpers from ``repair_antennas -jumper_only`` did not clear the three antenna violations of a Metal1-to-Metal5 routing, before or after detailed routing. Routing the changed nets on Metal1 to Metal3 did.
- Release 2.1's three missed targets cannot move in a metal-only change. With the used spare flops, the rising-edge skew is 0.455 ns (release 2.1 0.467 ns) and the insertion 3.175 ns (3.166 ns), and the hold-buffer share stays 1.74%.

Not run or not checked
----------------------

- The clean ``make signoff`` from an empty build folder and an empty HOME, and ``signoff run --release`` on both configurations, have not been run for release 2.2. The figures here are the staged build's.
- The kit's extra DRC rules were not run, as for every release.
- No run simulates the veto with ``test_mode`` high.
