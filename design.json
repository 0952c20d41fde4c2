{
  "top": "ptt_chip",
  "files": [
    "rtl/ptt_sync.sv",
    "rtl/ptt_rstsync.sv",
    "rtl/ptt_icg.sv",
    "rtl/ptt_clkmux.sv",
    "rtl/ptt_cfg_tmr.sv",
    "rtl/ptt_ddr_out.sv",
    "rtl/ptt_sram_map.sv",
    "rtl/ptt_sram_lbuf.sv",
    "rtl/ptt_sram_derand.sv",
    "rtl/ptt_clkrst.sv",
    "rtl/ptt_bc_phase.sv",
    "rtl/ptt_ctl.sv",
    "rtl/ptt_lnk_rx.sv",
    "rtl/ptt_lnk_fifo.sv",
    "rtl/ptt_deskew_lane.sv",
    "rtl/ptt_deskew.sv",
    "rtl/ptt_forming.sv",
    "rtl/ptt_tower.sv",
    "rtl/ptt_trg_out.sv",
    "rtl/ptt_lbuf.sv",
    "rtl/ptt_lbuf_parity.sv",
    "rtl/ptt_l1.sv",
    "rtl/ptt_derand.sv",
    "rtl/ptt_rdo_out.sv",
    "rtl/ptt_core.sv",
    "rtl/ptt_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3166,
      "target_ns": 8.3166
    },
    {
      "port": "bc_clk",
      "period_ns": 24.9498,
      "target_ns": 24.9498
    },
    {
      "port": "lnk_clk0",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "lnk_clk1",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "lnk_clk2",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "lnk_clk3",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ptt_tb",
    "files": [
      "model/ptt_model.sv",
      "tb/ptt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +lbuf_flip=1:0:224714,2:11:274613,0:3:324513,0:4:324513 +slips=12 +slip_pair +veto_check",
      "+test=latency_min",
      "+test=latency_max",
      "+test=config +lbuf_flip=0:5:171072,1:20:177309,2:3:177309,0:30:183547,1:31:183547,2:15:183547,2:7:191032,0:12:191057",
      "+test=link_align",
      "+test=reset_core",
      "+test=reset_link",
      "+test=l1_full +lbuf_flip=2:9:56128,0:1:60395,1:17:61043,2:20:61692,0:29:62341,1:6:63638,2:0:64087",
      "+test=forming +slips=6 +veto_check",
      "+test=map",
      "+test=reset_core +seed=2",
      "+test=link_align +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptt_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ptt_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
