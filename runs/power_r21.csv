Unit,Power mW,Share %,Clock mW,Register mW,Logic mW,Macro mW,Pad mW,Registers,core_clk rise,core_clk fall,bc_clk,lnk_clk
pads,7.665,18.3,0.000,0.000,0.000,0.000,7.665,0,0,0,0,0
u_lbuf,6.744,16.1,2.798,1.792,0.332,1.823,0.000,561,460,101,0,0
u_deskew,6.741,16.1,3.988,1.838,0.915,0.000,0.000,1751,1751,0,0,0
u_tower,5.616,13.4,3.092,2.274,0.241,0.008,0.000,1020,993,27,0,0
ptt_lnk_rx (x4),4.239,10.1,2.366,1.758,0.115,0.000,0.000,504,0,0,0,504
u_derand,3.254,7.8,1.922,1.289,0.038,0.005,0.000,287,153,134,0,0
ptt_forming (x2),2.016,4.8,1.055,0.947,0.014,0.000,0.000,180,180,0,0,0
ptt_lnk_fifo (x4),1.914,4.6,0.922,0.602,0.390,0.000,0.000,213,213,0,0,0
u_l1,1.196,2.9,0.782,0.369,0.045,0.000,0.000,480,480,0,0,0
u_ctl,0.708,1.7,0.448,0.226,0.034,0.000,0.000,169,164,0,5,0
u_rdo_out,0.513,1.2,0.292,0.129,0.093,0.000,0.000,176,171,5,0,0
others,0.467,1.1,0.310,0.156,0.001,0.000,0.000,38,0,20,4,14
u_trg_out,0.312,0.7,0.158,0.101,0.053,0.000,0.000,20,13,7,0,0
spares,0.151,0.4,0.070,0.000,0.081,0.000,0.000,90,0,0,0,0
u_clkrst,0.124,0.3,0.082,0.042,0.000,0.000,0.000,12,2,0,2,8
u_bc_phase,0.115,0.3,0.058,0.047,0.010,0.000,0.000,7,6,0,1,0
