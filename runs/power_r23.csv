Unit,Power mW,Share %,Clock mW,Register mW,Logic mW,Macro mW,Pad mW,Registers,core_clk rise,core_clk fall,bc_clk,lnk_clk
pads,7.860,19.1,0.000,0.000,0.000,0.000,7.860,0,0,0,0,0
u_lbuf,6.657,16.2,2.757,1.761,0.304,1.835,0.000,561,460,101,0,0
u_deskew,6.618,16.1,3.949,1.814,0.855,0.000,0.000,1751,1751,0,0,0
u_tower,5.400,13.2,2.923,2.291,0.178,0.009,0.000,1025,998,27,0,0
ptt_lnk_rx (x4),4.225,10.3,2.354,1.757,0.114,0.000,0.000,504,0,0,0,504
u_derand,3.195,7.8,1.906,1.283,0.001,0.006,0.000,287,153,134,0,0
ptt_forming (x2),1.930,4.7,0.973,0.946,0.010,0.000,0.000,180,180,0,0,0
ptt_lnk_fifo (x4),1.853,4.5,0.863,0.606,0.384,0.000,0.000,213,213,0,0,0
u_l1,1.150,2.8,0.731,0.366,0.054,0.000,0.000,480,480,0,0,0
u_ctl,0.625,1.5,0.375,0.222,0.028,0.000,0.000,169,164,0,5,0
u_rdo_out,0.501,1.2,0.269,0.135,0.097,0.000,0.000,176,171,5,0,0
others,0.406,1.0,0.249,0.156,0.000,0.000,0.000,40,0,20,4,16
u_trg_out,0.270,0.7,0.131,0.099,0.041,0.000,0.000,20,13,7,0,0
spares,0.145,0.4,0.063,0.000,0.081,0.000,0.000,90,0,0,0,0
u_clkrst,0.109,0.3,0.067,0.042,0.000,0.000,0.000,12,2,0,2,8
u_bc_phase,0.102,0.2,0.050,0.048,0.004,0.000,0.000,7,6,0,1,0
