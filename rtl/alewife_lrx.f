rtl/lrx_pkg.sv
rtl/lrx_sync.sv
rtl/lrx_reset_sync.sv
rtl/lrx_clock_gate.sv
rtl/lrx_clock_select.sv
rtl/lrx_clock_or.sv
rtl/lrx_clock_mux.sv
rtl/lrx_delimiter.sv
rtl/lrx_header_decode.sv
rtl/lrx_aligner.sv
rtl/lrx_channel_packer.sv
rtl/lrx_queue_write.sv
rtl/lrx_event_count.sv
rtl/lrx_response_matcher.sv
rtl/lrx_credit.sv
rtl/lrx_queue_port_control.sv
rtl/lrx_event_toggle.sv
rtl/lrx_ring_node.sv
rtl/lrx_port.sv
rtl/lrx_queue_write_stage.sv
rtl/lrx_queue_ram.sv
rtl/lrx_queue_fabric_control.sv
rtl/lrx_queue_read.sv
rtl/lrx_queue.sv
rtl/lrx_top_ring_node.sv
rtl/alewife_lrx.sv
