{
  "top": "kamacite_ssw",
  "files": [
    "rtl/mode_ctrl.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x48.sv",
    "rtl/sample_align.sv",
    "rtl/sync_detect.sv",
    "rtl/wedge_seq.sv",
    "rtl/correlator_lane.sv",
    "rtl/burst_demod.sv",
    "rtl/loop_multiplier.sv",
    "rtl/harmonic_ident.sv",
    "rtl/map_builder.sv",
    "rtl/feedforward.sv",
    "rtl/loop_core.sv",
    "rtl/result_out.sv",
    "rtl/write_phase.sv",
    "rtl/cmd_decode.sv",
    "rtl/xfer_send.sv",
    "rtl/xfer_recv.sv",
    "rtl/wedge_gen.sv",
    "rtl/mbist.sv",
    "rtl/kamacite_ssw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_write",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_write_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kamacite_ssw_tb",
    "files": [
      "tb/kamacite_ssw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=runout",
      "+test=wedges40",
      "+test=overrun",
      "+test=commands",
      "+test=reset_sample",
      "+test=reset_write",
      "+test=bist",
      "+test=test_mode",
      "+test=sync_edge",
      "+test=write_restart,write_low",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/loop.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wedge_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
