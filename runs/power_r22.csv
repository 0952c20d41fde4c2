Unit,Power mW,Share %,Clock mW,Register mW,Logic mW,Macro mW,Pad mW,Registers,core_clk rise,core_clk fall,bc_clk,lnk_clk
pads,7.871,18.7,0.000,0.000,0.000,0.000,7.871,0,0,0,0,0
u_lbuf,6.757,16.0,2.799,1.793,0.329,1.835,0.000,561,460,101,0,0
u_deskew,6.747,16.0,3.990,1.841,0.915,0.000,0.000,1751,1751,0,0,0
u_tower,5.622,13.3,3.095,2.274,0.244,0.009,0.000,1020,993,27,0,0
ptt_lnk_rx (x4),4.239,10.1,2.366,1.758,0.115,0.000,0.000,504,0,0,0,504
u_derand,3.253,7.7,1.923,1.287,0.037,0.006,0.000,287,153,134,0,0
ptt_forming (x2),2.018,4.8,1.056,0.948,0.014,0.000,0.000,180,180,0,0,0
ptt_lnk_fifo (x4),1.918,4.6,0.922,0.603,0.393,0.000,0.000,213,213,0,0,0
u_l1,1.199,2.8,0.784,0.369,0.045,0.000,0.000,480,480,0,0,0
u_ctl,0.704,1.7,0.447,0.223,0.033,0.000,0.000,169,164,0,5,0
u_rdo_out,0.524,1.2,0.294,0.131,0.100,0.000,0.000,176,171,5,0,0
others,0.467,1.1,0.310,0.156,0.001,0.000,0.000,38,0,20,4,14
u_trg_out,0.311,0.7,0.158,0.101,0.053,0.000,0.000,20,13,7,0,0
spares,0.283,0.7,0.178,0.017,0.088,0.000,0.000,90,8,0,0,0
u_clkrst,0.124,0.3,0.082,0.042,0.000,0.000,0.000,12,2,0,2,8
u_bc_phase,0.115,0.3,0.058,0.047,0.010,0.000,0.000,7,6,0,1,0
