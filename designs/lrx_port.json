{
  "top": "lrx_port",
  "files": [
    "rtl/lrx_pkg.sv",
    "rtl/lrx_sync.sv",
    "rtl/lrx_reset_sync.sv",
    "rtl/lrx_clock_gate.sv",
    "rtl/lrx_clock_select.sv",
    "rtl/lrx_clock_or.sv",
    "rtl/lrx_clock_mux.sv",
    "rtl/lrx_delimiter.sv",
    "rtl/lrx_header_decode.sv",
    "rtl/lrx_aligner.sv",
    "rtl/lrx_channel_packer.sv",
    "rtl/lrx_queue_write.sv",
    "rtl/lrx_event_count.sv",
    "rtl/lrx_response_matcher.sv",
    "rtl/lrx_credit.sv",
    "rtl/lrx_queue_port_control.sv",
    "rtl/lrx_event_toggle.sv",
    "rtl/lrx_ring_node.sv",
    "rtl/lrx_port.sv"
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
      "rtl/lrx_queue_write_stage.sv",
      "rtl/lrx_queue_ram.sv",
      "rtl/lrx_queue_fabric_control.sv",
      "rtl/lrx_queue_read.sv",
      "rtl/lrx_queue.sv",
      "rtl/lrx_top_ring_node.sv",
      "rtl/alewife_lrx.sv",
      "model/lrx_model_pkg.sv",
      "tb/lrx_tb_pkg.sv",
      "tb/alewife_lrx_tb.sv"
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
  "model": "model/lrx_model_pkg.sv",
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
