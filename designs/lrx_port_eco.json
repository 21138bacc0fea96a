{
  "top": "lrx_port",
  "files": [
    "build/eco/src/rtl/lrx_pkg.sv",
    "build/eco/src/rtl/lrx_sync.sv",
    "build/eco/src/rtl/lrx_reset_sync.sv",
    "build/eco/src/rtl/lrx_clock_gate.sv",
    "build/eco/src/rtl/lrx_clock_select.sv",
    "build/eco/src/rtl/lrx_clock_or.sv",
    "build/eco/src/rtl/lrx_clock_mux.sv",
    "build/eco/src/rtl/lrx_delimiter.sv",
    "build/eco/src/rtl/lrx_header_decode.sv",
    "build/eco/src/rtl/lrx_aligner.sv",
    "build/eco/src/rtl/lrx_channel_packer.sv",
    "build/eco/src/rtl/lrx_queue_write.sv",
    "build/eco/src/rtl/lrx_event_count.sv",
    "build/eco/src/rtl/lrx_response_matcher.sv",
    "build/eco/src/rtl/lrx_credit.sv",
    "build/eco/src/rtl/lrx_queue_port_control.sv",
    "build/eco/src/rtl/lrx_event_toggle.sv",
    "build/eco/src/rtl/lrx_ring_node.sv",
    "build/eco/src/rtl/lrx_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pclk_a",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk_b",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_port_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alewife_lrx_tb",
    "files": [
      "build/eco/src/rtl/lrx_queue_write_stage.sv",
      "build/eco/src/rtl/lrx_queue_ram.sv",
      "build/eco/src/rtl/lrx_queue_fabric_control.sv",
      "build/eco/src/rtl/lrx_queue_read.sv",
      "build/eco/src/rtl/lrx_queue.sv",
      "build/eco/src/rtl/lrx_top_ring_node.sv",
      "build/eco/src/rtl/alewife_lrx.sv",
      "build/eco/src/model/lrx_model_pkg.sv",
      "build/eco/src/tb/lrx_tb_pkg.sv",
      "build/eco/src/tb/alewife_lrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=rate_b",
      "+test=backpressure",
      "+test=port_reset",
      "+test=fabric_reset",
      "+test=ring_reset",
      "+test=matcher",
      "+test=regions",
      "+test=flush",
      "+test=rate_switch",
      "+test=ring",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/lrx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrx_port.mk",
    "sdc": [
      "constraints/lrx_port.sdc"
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
