{
  "top": "tower_rwc",
  "files": [
    "rtl/rwc_axi_regs.sv",
    "rtl/rwc_bank_channel.sv",
    "rtl/rwc_clock_gate.sv",
    "rtl/rwc_code_line.sv",
    "rtl/rwc_config.sv",
    "rtl/rwc_crossbar.sv",
    "rtl/rwc_dump.sv",
    "rtl/rwc_frame_ctrl.sv",
    "rtl/rwc_lag_array.sv",
    "rtl/rwc_lag_column.sv",
    "rtl/rwc_lane.sv",
    "rtl/rwc_pass_seq.sv",
    "rtl/rwc_reset_sync.sv",
    "rtl/rwc_result_queue.sv",
    "rtl/rwc_sram_256x128.sv",
    "rtl/rwc_sram_256x64.sv",
    "rtl/rwc_stream_ports.sv",
    "rtl/rwc_twiddle.sv",
    "rtl/tower_rwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tower_rwc_tb",
    "files": [
      "tb/tower_rwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=gaps",
      "+test=framing",
      "+test=extremes",
      "+test=saturation",
      "+test=axi",
      "+test=reset_clk",
      "+test=reset_aclk",
      "+test=north_port",
      "+test=north_stall",
      "+test=offsets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rwc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tower_rwc/config.mk",
    "sdc": [
      "constraints/tower_rwc.sdc"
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