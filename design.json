{
  "top": "fdts_top",
  "files": [
    "rtl/common/fdts_clock_gate.sv",
    "rtl/common/fdts_gate_check.sv",
    "rtl/common/fdts_sync2.sv",
    "rtl/common/fdts_reset_sync.sv",
    "rtl/lane/fdts_async_fifo.sv",
    "rtl/lane/fdts_booth_row.sv",
    "rtl/lane/fdts_capture.sv",
    "rtl/lane/fdts_carry_save.sv",
    "rtl/lane/fdts_datapath.sv",
    "rtl/lane/fdts_detector.sv",
    "rtl/lane/fdts_ffe.sv",
    "rtl/lane/fdts_field_access.sv",
    "rtl/lane/fdts_fifo_reset.sv",
    "rtl/lane/fdts_lane.sv",
    "rtl/lane/fdts_lane_regs.sv",
    "rtl/lane/fdts_lms.sv",
    "rtl/lane/fdts_loop_error.sv",
    "rtl/lane/fdts_state_file.sv",
    "rtl/lane/fdts_sync_decode.sv",
    "rtl/top/fdts_cfg_pipe.sv",
    "rtl/top/fdts_deskew_write.sv",
    "rtl/top/fdts_frame_control.sv",
    "rtl/top/fdts_read_chain.sv",
    "rtl/top/fdts_read_control.sv",
    "rtl/top/fdts_reg_block.sv",
    "rtl/top/fdts_reg_handshake.sv",
    "rtl/top/fdts_reset_dist.sv",
    "rtl/top/fdts_skid_buffer.sv",
    "rtl/top/fdts_top.sv",
    "rtl/common/fdts_sram_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_clk0",
      "period_ns": 8.29,
      "target_ns": 8.29
    },
    {
      "port": "lane_clk1",
      "period_ns": 8.29,
      "target_ns": 8.29
    },
    {
      "port": "lane_clk2",
      "period_ns": 8.29,
      "target_ns": 8.29
    },
    {
      "port": "lane_clk3",
      "period_ns": 8.29,
      "target_ns": 8.29
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdts_tb",
    "files": [
      "tb/fdts_tb.sv"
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
      "+test=follow",
      "+test=adapt",
      "+test=reset_core",
      "+test=reset_lane",
      "+test=reset_reg",
      "+test=core_reset_stopped",
      "+test=regs",
      "+test=collide",
      "+test=backpressure",
      "+test=lost",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdts_model/lane.py",
  "macros": [
    "fakeregfile_128x64",
    "fdts_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/fdts_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-level decision feedback equalization for saturation recording",
      "Performance and implementation of adaptive partial response maximum likelihood detection"
    ]
  }
}
