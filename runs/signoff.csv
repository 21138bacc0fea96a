name,figure,value
alewife_lrx,bench_rate_a_gbps,256
alewife_lrx,bench_rate_a_payload_gbps,226.005
alewife_lrx,bench_rate_b_gbps,128
alewife_lrx,bench_rate_b_payload_gbps,112.366
alewife_lrx,cell_area_um2,8405.36
alewife_lrx,core_area_um2,74012.2
alewife_lrx,die_area_um2,76545.3
alewife_lrx,excepted_endpoints,4652
alewife_lrx,exceptions,23
alewife_lrx,hold_slack_ns,0.012555
alewife_lrx,max_delays_ns,0.9
alewife_lrx,period_ns,0.9412
alewife_lrx,power_mw,321.2
alewife_lrx,setup_slack_ns,0.018195
alewife_lrx,synth_cells,30844
alewife_lrx,timed_endpoints,110341
alewife_lrx,wire_length_um,405218
alewife_lrx_eco,bench_rate_a_gbps,256
alewife_lrx_eco,bench_rate_a_payload_gbps,226.005
alewife_lrx_eco,bench_rate_b_gbps,128
alewife_lrx_eco,bench_rate_b_payload_gbps,112.366
alewife_lrx_eco,cell_area_um2,8396.45
alewife_lrx_eco,core_area_um2,74012.2
alewife_lrx_eco,die_area_um2,76545.3
alewife_lrx_eco,excepted_endpoints,4644
alewife_lrx_eco,exceptions,25
alewife_lrx_eco,hold_slack_ns,0.012577
alewife_lrx_eco,max_delays_ns,0.9
alewife_lrx_eco,period_ns,0.9412
alewife_lrx_eco,power_mw,321.364
alewife_lrx_eco,setup_slack_ns,0.014147
alewife_lrx_eco,synth_cells,30844
alewife_lrx_eco,timed_endpoints,110320
alewife_lrx_eco,wire_length_um,390209
lrx_port,bench_rate_a_gbps,256
lrx_port,bench_rate_a_payload_gbps,225.707
lrx_port,bench_rate_b_gbps,128
lrx_port,bench_rate_b_payload_gbps,112.366
lrx_port,cell_area_um2,3437.22
lrx_port,core_area_um2,5059.49
lrx_port,die_area_um2,5418.86
lrx_port,excepted_endpoints,740
lrx_port,exceptions,18
lrx_port,hold_slack_ns,0.012569
lrx_port,max_delays_ns,1.35
lrx_port,period_ns,1
lrx_port,power_mw,8.17315
lrx_port,setup_slack_ns,0.082552
lrx_port,synth_cells,17061
lrx_port,timed_endpoints,29438
lrx_port,wire_length_um,143014
lrx_port_eco,bench_rate_a_gbps,256
lrx_port_eco,bench_rate_a_payload_gbps,225.707
lrx_port_eco,bench_rate_b_gbps,128
lrx_port_eco,bench_rate_b_payload_gbps,112.366
lrx_port_eco,cell_area_um2,3419.48
lrx_port_eco,core_area_um2,5059.49
lrx_port_eco,die_area_um2,5418.86
lrx_port_eco,excepted_endpoints,488
lrx_port_eco,exceptions,18
lrx_port_eco,hold_slack_ns,0.013037
lrx_port_eco,max_delays_ns,1.35
lrx_port_eco,period_ns,1
lrx_port_eco,power_mw,8.23253
lrx_port_eco,setup_slack_ns,0.121722
lrx_port_eco,synth_cells,17007
lrx_port_eco,timed_endpoints,29288
lrx_port_eco,wire_length_um,142965
