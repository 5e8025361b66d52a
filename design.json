{
  "top": "tpd",
  "files": [
    "rtl/tpd_pkg.sv",
    "rtl/ihp/tpd_clock_buffer.sv",
    "rtl/ihp/tpd_clock_gate.sv",
    "rtl/ihp/tpd_reset_sync.sv",
    "rtl/ihp/tpd_sram_2p.sv",
    "rtl/tpd_fht.sv",
    "rtl/tpd_top4.sv",
    "rtl/tpd_search.sv",
    "rtl/tpd_soft_out.sv",
    "rtl/tpd_tile_in.sv",
    "rtl/tpd_tile_out.sv",
    "rtl/tpd_iter_ctrl.sv",
    "rtl/tpd_engine.sv",
    "rtl/tpd_parser.sv",
    "rtl/tpd_dispatch.sv",
    "rtl/tpd_packer.sv",
    "rtl/tpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.918,
      "target_ns": 5.918
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tpd_tb",
    "files": [
      "tb/tpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=codes +in_gap_pct=20 +out_stall_pct=30 +seed=3",
      "+case=early_stop +in_gap_pct=5 +out_stall_pct=10 +seed=5",
      "+case=config_queue",
      "+case=backpressure +in_gap_pct=30 +out_stall_pct=75 +seed=7",
      "+case=malformed +in_gap_pct=10 +out_stall_pct=10 +seed=11",
      "+case=reset_input +seed=13",
      "+case=reset_decode +in_gap_pct=10 +seed=17",
      "+case=reset_output +out_stall_pct=20 +seed=19",
      "+case=idle",
      "+case=test_mode +test_mode=1",
      "+case=random +in_gap_pct=15 +out_stall_pct=25 +seed=23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpd_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
