[tasks]
prove defaults
prove_31 prove
cover defaults
bmc defaults
early bmc

[options]
prove: mode prove
prove: depth 8
cover: mode cover
cover: depth 100
bmc: mode bmc
bmc: depth 90
multiclock on

[engines]
~bmc: smtbmc yices
bmc: abc bmc3

[script]
defaults: read_slang sg13g2_slgcp_1_model.v ptt_icg.sv ptt_deskew_lane.sv ptt_deskew_lane_r11.sv deskew_lane_slip_props.sv --top deskew_lane_slip_props
prove_31: read_slang sg13g2_slgcp_1_model.v ptt_icg.sv ptt_deskew_lane.sv ptt_deskew_lane_r11.sv deskew_lane_slip_props.sv --top deskew_lane_slip_props -G DESKEW_TAPS=31
early: read_slang sg13g2_slgcp_1_model.v ptt_icg.sv ptt_deskew_lane.sv ptt_deskew_lane_r11.sv deskew_lane_slip_props.sv --top deskew_lane_slip_props -G AGREE_CYCLES=37
prep -top deskew_lane_slip_props

[files]
sg13g2_slgcp_1_model.v tests/cases/sg13g2_slgcp_1_model.v
ptt_icg.sv rtl/ptt_icg.sv
ptt_deskew_lane.sv rtl/ptt_deskew_lane.sv
ptt_deskew_lane_r11.sv tests/cases/ptt_deskew_lane_r11.sv
deskew_lane_slip_props.sv tests/cases/deskew_lane_slip_props.sv
