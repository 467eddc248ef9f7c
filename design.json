{
  "top": "mwi",
  "files": [
    "rtl/mwi_frame_pkg.sv",
    "rtl/mwi_sync.sv",
    "rtl/mwi_reset_sync.sv",
    "rtl/mwi_clock_gate.sv",
    "rtl/mwi_sram_256x32.sv",
    "rtl/mwi_sram_256x48.sv",
    "rtl/mwi_rx.sv",
    "rtl/mwi_parser.sv",
    "rtl/mwi_config.sv",
    "rtl/mwi_bank_ctl.sv",
    "rtl/mwi_vertical.sv",
    "rtl/mwi_window.sv",
    "rtl/mwi_mul.sv",
    "rtl/mwi_lane.sv",
    "rtl/mwi_beat_delay.sv",
    "rtl/mwi_outbuf.sv",
    "rtl/mwi_bbox.sv",
    "rtl/mwi_passthru.sv",
    "rtl/mwi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mwi_tb",
    "files": [
      "tb/mwi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bilinear +seed=2",
      "+test=spacing +seed=3",
      "+test=backpressure +seed=4",
      "+test=ready_after_valid +seed=5",
      "+test=errors +seed=6",
      "+test=reset_fab +seed=7",
      "+test=reset_clk +seed=8",
      "+test=reset_both +seed=9",
      "+test=config_wait +seed=10",
      "+test=box_room +seed=11",
      "+test=packet_start +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mwi_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mwi_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
