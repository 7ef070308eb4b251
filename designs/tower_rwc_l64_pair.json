{
  "top": "tower_rwc_l64_pair",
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
    "rtl/tower_rwc.sv",
    "rtl/l64/tower_rwc_l64.sv",
    "rtl/l64/tower_rwc_l64_pair.sv"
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
    "top": "tower_rwc_pair_tb",
    "files": [
      "tb/tower_rwc_pair_tb.sv"
    ],
    "inc": [],
    "defines": {
      "RWC_TOP": "tower_rwc_l64_pair"
    },
    "data": [
      "tests/cases/l64/pair_stream",
      "tests/cases/l64/pair_backpressure",
      "tests/cases/l64/pair_framing",
      "tests/cases/l64/pair_offsets",
      "tests/cases/l64/pair_queue",
      "tests/cases/l64/pair_reset"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=l64/pair_stream",
      "+test=l64/pair_backpressure",
      "+test=l64/pair_framing",
      "+test=l64/pair_offsets",
      "+test=l64/pair_queue",
      "+test=l64/pair_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rwc_model.py",
  "macros": [
    "tower_rwc_l64",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tower_rwc_l64_pair/config.mk",
    "sdc": [
      "constraints/tower_rwc_pair.sdc"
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