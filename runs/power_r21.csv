Unit,Power mW,Share %,Clock mW,Register mW,Logic mW,Macro mW,Pad mW,Registers,core_clk rise,core_clk fall,bc_clk,lnk_clk
pads,7.663,18.4,0.000,0.000,0.000,0.000,7.663,0,0,0,0,0
u_lbuf,6.735,16.2,2.804,1.788,0.319,1.823,0.000,561,460,101,0,0
u_deskew,6.703,16.1,3.949,1.841,0.913,0.000,0.000,1751,1751,0,0,0
u_tower,5.636,13.5,3.119,2.275,0.234,0.008,0.000,1020,993,27,0,0
ptt_lnk_rx (x4),4.243,10.2,2.370,1.758,0.116,0.000,0.000,504,0,0,0,504
u_derand,3.275,7.9,1.942,1.289,0.040,0.005,0.000,287,153,134,0,0
ptt_forming (x2),1.946,4.7,0.985,0.947,0.014,0.000,0.000,180,180,0,0,0
ptt_lnk_fifo (x4),1.876,4.5,0.888,0.602,0.386,0.000,0.000,213,213,0,0,0
u_l1,1.196,2.9,0.783,0.368,0.045,0.000,0.000,480,480,0,0,0
u_ctl,0.717,1.7,0.456,0.230,0.031,0.000,0.000,169,164,0,5,0
u_rdo_out,0.516,1.2,0.289,0.131,0.097,0.000,0.000,176,171,5,0,0
others,0.449,1.1,0.293,0.155,0.001,0.000,0.000,38,0,20,4,14
u_trg_out,0.305,0.7,0.151,0.101,0.053,0.000,0.000,20,13,7,0,0
spares,0.150,0.4,0.069,0.000,0.081,0.000,0.000,90,0,0,0,0
u_clkrst,0.125,0.3,0.083,0.042,0.000,0.000,0.000,12,2,0,2,8
u_bc_phase,0.104,0.3,0.047,0.047,0.010,0.000,0.000,7,6,0,1,0
