Worst timing paths of release 2.0
=================================

Release 2.0's worst setup path in the functional mode at the slow corner has +0.115 ns of slack, from the L1 queue head to the latency-buffer read address. Nine classes of paths lie under +0.4 ns. They are limited by logic depth in the L1 queue, by half-period paths from falling-edge registers, by control registers that several SRAM macros share and by the early clock of the clock gates. At the fast corner the worst hold slack is +0.061 ns in ``func`` and +0.050 ns in ``shift``, and every one of the 40 worst hold paths ends at a gated register.

The paths were taken from the sign-off folder ``build/signoff/ptt_chip`` of release 2.0 (commit ce39ad7). Its database is ``build/flow/results/ihp-sg13g2/ptt_chip/eco/6_final.odb`` with sha256 ``02b7f35043700fa81c63fec3065dad41cbbacab8f6e46f50290b2a37b1efe40e``, which is byte-identical to the database of release 2.0's release run (run record Release 2.0, section Release run).

The command was ``make worst-paths PATHS_WORK=build/paths_r20 PATHS_THREADS=2`` (``paths.mk``). It ran four OpenROAD sessions of ``scripts/worst_paths.tcl`` at 2 threads, one per mode and corner, and then ``scripts/worst_paths.py``, with the log in ``build/paths_r20.log``. Each session loaded in 8 or 9 s and ended within 19 s. As for release 1.0 (run record Worst timing paths of the signed-off chip), a session fails unless its worst setup and hold slack equal sign-off's figures within 0.5 ps, and the Python step fails unless the worst path of every slack item has sign-off's slack and end points. Both held in all four sessions:

.. code-block:: text

   worst_paths: worst setup slack 0.115104 ns, sign-off 0.115104 ns
   worst_paths: worst hold slack 0.168753 ns, sign-off 0.168753 ns
   worst_paths: /var/cache/ptt_build/signoff/ptt_chip, func mode, slow_1p08V_125C corner, 20 worst setup paths
   worst_paths: build/signoff/ptt_chip: build/flow/results/ihp-sg13g2/ptt_chip/eco/6_final.odb, sha256 02b7f35043700fa81c63fec3065dad41cbbacab8f6e46f50290b2a37b1efe40e, verdict PASS
   worst_paths: func_slow: sign-off items agree: setup 0.1151, hold 0.1688, recovery 1.3592, removal 0.9400, output_setup 1.2013, output_hold 1.1910
   worst_paths: func_fast: sign-off items agree: setup 1.7498, hold 0.0606, recovery 3.3157, removal 0.3365, output_setup 2.0048, output_hold 1.5806
   worst_paths: shift_slow: sign-off items agree: setup 9.5422, hold 0.1688, output_setup 10.0597, output_hold 5.1832
   worst_paths: shift_fast: sign-off items agree: setup 8.9151, hold 0.0503, output_setup 14.5123, output_hold 1.9176
   worst_paths: PASS

The tables below are those of ``build/paths_r20/worst_paths_tables.rst`` with some columns left out, and the figures behind them are in ``worst_paths.json`` beside it. The columns are those of release 1.0's record. *Stages* counts the cells after the launch register's output, and *logic* those that are neither buffers, delay cells nor pads. *Skew* is the capture clock's network delay less the launch clock's, without CRPR. Names drop the ``u_core.`` prefix and the synthesis suffix. A path that ends at the ``GATE`` pin of a clock gate (``sg13g2_slgcp_1``) now forms the class *clock gate enables*, whatever its start, and the focus group ``clock_gate_enables`` covers the enables of all 322 gates.

Functional mode, setup at the slow corner
-----------------------------------------

==  ==========  =========================================  =========================================  ===========================  ==============  ================  ================  ================
#   Slack (ns)  Start                                      End                                        Clocks                       Stages (logic)  Cell / wire (ns)  Skew / CRPR (ns)  Longest net (um)
==  ==========  =========================================  =========================================  ===========================  ==============  ================  ================  ================
1   0.115       u_l1.head[0]/Q                             u_l1.lbuf_read_address[8]/D                core_clk rise / rise         27 (24)         7.43 / 0.10       -0.086 / +0.053   445
2   0.145       u_trg_out.u_ddr.fall_data[4]/Q             u_trg_out.u_ddr.rise_data[4]/D             core_clk fall / rise         4 (2)           2.00 / 0.04       -1.499 / +0.183   442
3   0.210       u_l1.head[0]/Q                             u_l1.lbuf_read_address[6]/D                core_clk rise / rise         26 (23)         7.29 / 0.10       -0.086 / +0.053   445
4   0.257       scan_lockup_1_14/Q                         u_tower.crossing_events[88]/SCD            bc_clk fall / core_clk rise  0 (0)           1.36 / 0.08       -1.288 / +0.000   955
5   0.271       u_lbuf.g_memory[0].u_sram.macro_enable/Q   u_lbuf.g_memory[2].u_sram.u_macro/A_MEN    core_clk fall / rise         2 (0)           1.75 / 0.06       -1.531 / +0.126   598
6   0.272       u_l1.head[0]/Q                             u_l1.lbuf_read_address[7]/D                core_clk rise / rise         27 (24)         7.32 / 0.10       -0.085 / +0.053   445
7   0.280       u_rdo_out.u_ddr_out.fall_data[0]/Q         u_rdo_out.u_ddr_out.rise_data[0]/D         core_clk fall / rise         4 (2)           1.71 / 0.01       -1.637 / +0.123   392
8   0.318       u_derand.g_memory[1].u_sram.macro_read/Q   u_derand.g_memory[0].u_sram.u_macro/A_REN  core_clk fall / rise         1 (0)           1.96 / 0.08       -1.589 / +0.139   831
9   0.354       u_derand.g_memory[1].u_sram.macro_write/Q  u_derand.g_memory[0].u_sram.u_macro/A_WEN  core_clk fall / rise         2 (0)           1.39 / 0.09       -1.632 / +0.123   720
10  0.364       u_lbuf.bc_count[0]/Q                       u_l1.overflow_count[12]/D                  core_clk rise / rise         33 (28)         6.95 / 0.08       -0.342 / +0.053   294
11  0.374       u_lbuf.bc_count[0]/Q                       u_l1.overflow_count[3]/D                   core_clk rise / rise         34 (28)         6.97 / 0.08       -0.351 / +0.053   294
12  0.379       u_rdo_out.byte_index[2]/Q                  u_rdo_out.holding[115]/D                   core_clk rise / rise         15 (7)          6.87 / 0.17       -0.254 / +0.079   897
13  0.393       u_rdo_out.byte_index[2]/Q                  clock_gate_split_12/GATE                   core_clk rise / rise         15 (7)          6.50 / 0.29       -0.702 / +0.079   1006
14  0.394       u_rdo_out.byte_index[2]/Q                  clock_gate_split_11/GATE                   core_clk rise / rise         15 (7)          6.50 / 0.30       -0.689 / +0.079   1006
15  0.394       u_rdo_out.byte_index[2]/Q                  _40392_/GATE                               core_clk rise / rise         15 (7)          6.50 / 0.30       -0.687 / +0.079   1006
16  0.394       u_lbuf.g_memory[0].u_sram.macro_write/Q    u_lbuf.g_memory[2].u_sram.u_macro/A_WEN    core_clk fall / rise         2 (0)           1.67 / 0.06       -1.495 / +0.126   544
17  0.406       u_tower.read_address[2]/Q                  u_deskew.group_read[16]/D                  core_clk rise / rise         13 (9)          6.94 / 0.19       -0.133 / +0.095   1757
18  0.418       u_rdo_out.byte_index[2]/Q                  clock_gate_split_13/GATE                   core_clk rise / rise         15 (7)          6.50 / 0.27       -0.704 / +0.079   1006
19  0.425       u_lbuf.bc_count[0]/Q                       u_l1.overflow_count[13]/D                  core_clk rise / rise         34 (28)         6.90 / 0.09       -0.327 / +0.053   294
20  0.425       u_rdo_out.byte_index[2]/Q                  u_rdo_out.holding[110]/D                   core_clk rise / rise         14 (7)          6.76 / 0.18       -0.251 / +0.079   897
==  ==========  =========================================  =========================================  ===========================  ==============  ================  ================  ================

====================================================================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============  ================
Class                                                                 Paths  Worst (ns)  Stages (logic)  Data path (ns)  Clock to Q (ns)  Skew (ns)  CRPR (ns)  Check time (ns)  Longest net (um)
====================================================================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============  ================
u_l1.head[*] to u_l1.lbuf_read_address[*]                             3      0.115       26-27 (23-24)   7.53            0.50             -0.086     0.053      -0.390           445
u_trg_out.u_ddr.fall_data[*] to u_trg_out.u_ddr.rise_data[*]          1      0.145       4-4 (2-2)       2.03            0.40             -1.499     0.183      -0.413           442
scan lockup latch to the next register                                1      0.257       0-0 (0-0)       1.44            1.36             -1.288     0.000      -0.624           955
u_lbuf falling-edge registers to macro control pins                   2      0.271       2-2 (0-0)       1.81            0.96             -1.531     0.126      -0.421           598
u_rdo_out.u_ddr_out.fall_data[*] to u_rdo_out.u_ddr_out.rise_data[*]  1      0.280       4-4 (2-2)       1.72            0.40             -1.637     0.123      -0.397           392
u_derand falling-edge registers to macro control pins                 2      0.318       1-2 (0-0)       2.04            1.34             -1.589     0.139      -0.103           831
u_lbuf.bc_count[*] to u_l1.overflow_count[*]                          3      0.364       33-34 (28-28)   7.03            0.37             -0.342     0.053      -0.388           294
u_rdo_out.byte_index[*] to u_rdo_out.holding[*]                       2      0.379       14-15 (7-7)     7.04            0.41             -0.254     0.079      -0.472           897
clock gate enables                                                    4      0.393       15-15 (7-7)     6.79            0.41             -0.702     0.079      -0.261           1006
u_tower.read_address[*] to u_deskew.group_read[*]                     1      0.406       13-13 (9-9)     7.13            0.67             -0.133     0.095      -0.495           1757
====================================================================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============  ================

Focus groups
~~~~~~~~~~~~

The worst path into each group of ``PATHS_FOCUS`` in ``paths.mk`` was reported as well:

==================  =========  ==========  ===============================================  ================================================  ====================  ==============  ================
Group               Endpoints  Slack (ns)  Start                                            End                                               Clocks                Stages (logic)  Skew / CRPR (ns)
==================  =========  ==========  ===============================================  ================================================  ====================  ==============  ================
l1_overflow         16         0.364       u_lbuf.bc_count[0]/Q                             u_l1.overflow_count[12]/D                         core_clk rise / rise  33 (28)         -0.342 / +0.053
l1_lbuf_address     9          0.115       u_l1.head[0]/Q                                   u_l1.lbuf_read_address[8]/D                       core_clk rise / rise  27 (24)         -0.086 / +0.053
lbuf_address        9          1.027       u_lbuf.bc_count[1]/Q                             u_lbuf.g_memory[0].u_sram.macro_address[7]/D      core_clk rise / fall  13 (13)         +0.934 / +0.053
lbuf_enable_read    2          1.302       u_bc_phase.phase[0]/Q                            u_lbuf.g_memory[0].u_sram.macro_read/D            core_clk rise / fall  11 (3)          +1.007 / +0.089
lbuf_write_data     83         1.345       u_lbuf.entry_payload[5]/Q                        u_lbuf.g_memory[0].u_sram.macro_write_data[31]/D  core_clk rise / fall  5 (5)           +0.837 / +0.053
lbuf_read_data      96         0.943       u_lbuf.g_memory[1].u_sram.u_macro/A_DOUT[6]      u_lbuf.g_memory[1].u_sram.read_data[6]/D          core_clk rise / rise  0 (0)           -0.188 / +0.143
derand_inputs       131        1.741       u_l1.derand_write/Q                              u_derand.g_memory[1].u_sram.macro_read/D          core_clk rise / fall  3 (1)           +1.032 / +0.123
map_inputs          27         1.709       u_ctl.reg_write_data[5]/Q                        u_tower.u_map.launch_data[5]/D                    core_clk rise / fall  2 (0)           +0.969 / +0.053
lbuf0_sram_address  9          1.002       u_lbuf.g_memory[0].u_sram.macro_address[5]/Q     u_lbuf.g_memory[0].u_sram.u_macro/A_ADDR[5]       core_clk fall / rise  1 (0)           -1.625 / +0.162
lbuf2_sram_address  9          0.941       u_lbuf.g_memory[0].u_sram.macro_address[5]/Q     u_lbuf.g_memory[2].u_sram.u_macro/A_ADDR[5]       core_clk fall / rise  1 (0)           -1.575 / +0.126
lbuf0_sram_enable   1          0.560       u_lbuf.g_memory[0].u_sram.macro_enable/Q         u_lbuf.g_memory[0].u_sram.u_macro/A_MEN           core_clk fall / rise  1 (0)           -1.581 / +0.162
lbuf2_sram_enable   1          0.271       u_lbuf.g_memory[0].u_sram.macro_enable/Q         u_lbuf.g_memory[2].u_sram.u_macro/A_MEN           core_clk fall / rise  2 (0)           -1.531 / +0.126
lbuf2_sram_data     21         2.141       u_lbuf.g_memory[2].u_sram.macro_write_data[1]/Q  u_lbuf.g_memory[2].u_sram.u_macro/A_DIN[1]        core_clk fall / rise  1 (0)           -1.516 / +0.163
map_sram_address    8          1.476       u_tower.u_map.launch_address[2]/Q                u_tower.u_map.u_macro/A_ADDR[2]                   core_clk fall / rise  1 (0)           -1.589 / +0.163
map_sram_enable     1          1.454       u_tower.u_map.launch_enable/Q                    u_tower.u_map.u_macro/A_MEN                       core_clk fall / rise  0 (0)           -1.586 / +0.163
clock_gate_enables  322        0.393       u_rdo_out.byte_index[2]/Q                        clock_gate_split_12/GATE                          core_clk rise / rise  15 (7)          -0.702 / +0.079
==================  =========  ==========  ===============================================  ================================================  ====================  ==============  ================

The two L1 groups hold the first and the seventh class above. The half-period paths into the macro input registers, launched on the rising edge and captured on the falling one, keep +1.027 ns or more, and the registers' paths into the macros are taken up below.

Hold at the fast corner
-----------------------

=============================  ===================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============
Class                          Units of the worst   Paths  Worst (ns)  Stages (logic)  Data path (ns)  Clock to Q (ns)  Skew (ns)  CRPR (ns)  Check time (ns)
=============================  ===================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============
scan hop to the next register  u_l1 to u_lnk_fifo3  20     0.061       0-0 (0-0)       0.16            0.16             +0.166     -0.021     -0.098
=============================  ===================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============

==============================================  ========================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============
Class                                           Units of the worst        Paths  Worst (ns)  Stages (logic)  Data path (ns)  Clock to Q (ns)  Skew (ns)  CRPR (ns)  Check time (ns)
==============================================  ========================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============
u_lnk_rx*.storage[*][*] to u_lnk_fifo*.word[*]  u_lnk_rx1 to u_lnk_fifo1  4      0.050       2-5 (2-4)       0.43            0.14             +0.483     -0.030     -0.124
scan hop to the next register                   u_l1 to u_lnk_fifo3       16     0.061       0-0 (0-0)       0.16            0.16             +0.188     -0.043     -0.098
==============================================  ========================  =====  ==========  ==============  ==============  ===============  =========  =========  ===============

All 20 of the worst ``func`` hold paths and 16 of the 20 in ``shift`` are scan hops, a register's output wired to the next register's ``SCD`` with no cell between, so the data path is only the clock-to-output of 0.14 to 0.18 ns. The other four in ``shift`` are link FIFO entries read by the core side, which in ``shift`` run on ``scan_clk`` at both ends. All 40 paths start at an ungated register and end at a register behind a clock gate, as traced through the clock nets of the final netlist. The capture clock is therefore late, by +0.13 to +0.22 ns on the scan hops (+0.09 to +0.13 ns in release 1.0) and by +0.45 to +0.50 ns on the link entries (+0.32 to +0.37 ns in release 1.0). This skew into the gated registers is what the hold buffers answer. Their share rose to 1.07% of cell area with 412 hold buffers and 9 delay cells (run record Release 2.0, section Before and after).

What limits
-----------

**L1 read address** (3 paths, from +0.115 ns). From ``u_l1.head[0]`` to ``u_l1.lbuf_read_address[8]`` there are 27 stages, 24 of them logic, with three buffers and 1% of the delay in wire. Bits 6 and 7 follow at +0.210 and +0.272 ns. The read address adds the copy index after the start decision, which comes from the derandomizer room test. In the worst path the copy index ``u_l1.issue_index[1]`` arrives 4.77 ns after the head pointer's output, and the addition into bit 8 takes another 2.26 ns.

**DDR half-period paths** (+0.145 ns in ``u_trg_out``, +0.280 ns in ``u_rdo_out``). ``fall_data`` is launched on the falling edge and captured in ``rise_data`` at the next rising edge, 4.158 ns later. The falling edge reaches the launch registers through the ``core_clk`` pad's slower falling edge, 1.50 ns (``u_trg_out``) and 1.64 ns (``u_rdo_out``) after the rising edge reaches the capture registers. In ``u_trg_out`` the XOR ahead of ``rise_data[4]``, a ``sg13g2_xor2_1`` and the kit's only XOR size, drives a single load 389 um away (85 fF). It takes 0.94 ns with a 1.20 ns output slew, and the ``a21oi_2`` after it takes 0.39 ns. In ``u_rdo_out`` the long net lies ahead of the XOR. A ``sg13g2_buf_1`` (``rebuffer3827``) drives 107 fF on 392 um with a 0.68 ns slew in 0.58 ns, and the ``xor2_1`` then takes 0.37 ns on a 10 um net.

**Scan lockup latch to a tower register** (+0.257 ns). ``scan_lockup_1_14`` opens on the falling edge of ``bc_clk``, and ``u_tower.crossing_events[88]`` captures at the next rising edge of ``core_clk``, 4.158 ns later, with the inter-clock setup uncertainty of 0.55 ns. The latch, a ``sg13g2_dllrq_1``, drives the 955 um net to the register's ``SCD`` itself and takes 1.36 ns with a 1.43 ns slew. The ``func`` constraints hold ``scan_en`` low, so the path carries no function, but it still counts in the mode's setup slack.

**Shared control registers of the SRAM macros** (4 paths, from +0.271 ns). ``u_lbuf.g_memory[0].u_sram.macro_enable`` drives ``A_MEN`` of all three 512x32 latency-buffer macros, and ``macro_write`` beside it drives their ``A_WEN``. One register drives the same pin of every macro in its unit over half a period, with the launch clock 1.53 ns behind the macros' clock as in the DDR paths. For ``g_memory[2]``'s ``A_MEN`` (+0.271 ns) the register's clock-to-output is 0.96 ns into 136 fF on its 598 um net, and two ``buf_4`` take 0.80 ns more. ``A_WEN`` there has +0.394 ns, while the near macro's ``A_MEN`` has +0.560 ns and the tower map's ``A_MEN``, driven by a register of its own, +1.454 ns. The merged derandomizer registers give +0.318 ns on ``A_REN`` and +0.354 ns on ``A_WEN`` of ``u_derand.g_memory[0]``. ``macro_read`` has a clock-to-output of 1.34 ns into 223 fF on 831 um. The address registers are merged in the same way but keep +0.941 ns (latency buffer) and +1.091 ns (derandomizer), and they do not limit.

**BC count to the L1 overflow count** (3 paths, from +0.364 ns). From ``u_lbuf.bc_count[0]`` to ``u_l1.overflow_count[12]`` there are 33 stages, 28 of them logic, and the longest net is only 294 um. The path runs through the expiry address (the BC count less the stale age), through the same start-decision cells as the read address above and through the 16-bit saturating count. Its launch register sits behind a clock gate and the capture register does not, which costs another 0.34 ns of skew.

**Clock gate enables** (4 paths, from +0.393 ns). ``u_rdo_out.byte_index[2]`` reaches the ``GATE`` pins of four gates of the ``u_rdo_out`` holding bank (``clock_gate_split_11`` to ``_13`` and ``_40392_``, each for 16 holding registers) through 15 stages, 8 of them buffers, with nets of up to 1,006 um. The launch register is itself behind a gate and sees the clock at 2.018 ns, while the gates see it at 1.316 ns, 0.70 ns earlier. The gate enables thus already pay for the late gated registers. This is the worst of the 322 enables and the figure of the flow's final report in the release run (``clock gate enables setup worst 0.393 ns slow``).

Not checked
-----------

``make worst-paths-bad`` was not run on this database. The typical corner has no path tables, and sign-off's pulse-width items are not compared. The byte select into the holding registers (+0.379 ns) and the tower read address into the deskew group read (+0.406 ns) were not examined. The causes above were read from the path reports in ``build/paths_r20``, the RTL of commit ce39ad7 and the final netlist, and no remedy was tried. Where the 412 hold buffers sit was not counted by path class.

Consequences for release 2.1
----------------------------

Release 2.1 aims at +0.25 ns of setup slack in ``func`` at the slow corner, about the 0.2495 ns setup uncertainty of ``core_clk`` again (implementation plan, section Margin recovery and spare cells). The merged control registers are split so that each macro has its own, and the L1 queue forms the read address without waiting for the start decision. Both are RTL changes. The flow repairs setup to a margin of 0.4 ns at the clock tree and global routing and 0.3 ns in the ECO. The address registers stay shared. This record is taken again on release 2.1's trial tree (run record Release 2.1 trial), because balancing the gated tree takes away the late capture clock of paths into gated banks and moves the gates earlier, which shortens the time left for the gate enables.
