name,figure,value
lrx_port,bench_rate_a_gbps,256
lrx_port,bench_rate_a_payload_gbps,225.728
lrx_port,bench_rate_b_gbps,128
lrx_port,bench_rate_b_payload_gbps,112.823
lrx_port,cell_area_um2,3422.44
lrx_port,core_area_um2,5059.49
lrx_port,die_area_um2,5418.86
lrx_port,excepted_endpoints,488
lrx_port,exceptions,18
lrx_port,hold_slack_ns,0.011527
lrx_port,max_delays_ns,1.35
lrx_port,period_ns,1
lrx_port,power_mw,9.78363
lrx_port,setup_slack_ns,0.123313
lrx_port,synth_cells,17002
lrx_port,timed_endpoints,29288
lrx_port,wire_length_um,142917
