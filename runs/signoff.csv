name,figure,value
dwc_engine,bench_lanes,4
dwc_engine,bench_latency_cycles,11
dwc_engine,bench_padding_latency_cycles,1037
dwc_engine,bench_stride1_in_rate,0.499936
dwc_engine,bench_stride1_out_rate,0.499878
dwc_engine,cell_area_um2,4992.15
dwc_engine,core_area_um2,20323.4
dwc_engine,die_area_um2,21097.8
dwc_engine,excepted_endpoints,4048
dwc_engine,exceptions,13
dwc_engine,hold_slack_ns,0.008556
dwc_engine,latency_over_lane_bound,11
dwc_engine,max_delays_ns,0.943
dwc_engine,period_ns,0.943
dwc_engine,power_mw,37.2845
dwc_engine,setup_slack_ns,0.139
dwc_engine,stride1_input_rate_ratio,0.999872
dwc_engine,stride1_output_rate_ratio,0.999756
dwc_engine,synth_cells,26698
dwc_engine,timed_endpoints,30660
dwc_engine,wire_length_um,302010
dwc_engine_metal,bench_lanes,4
dwc_engine_metal,bench_latency_cycles,11
dwc_engine_metal,bench_padding_latency_cycles,1037
dwc_engine_metal,bench_stride1_in_rate,0.499936
dwc_engine_metal,bench_stride1_out_rate,0.499878
dwc_engine_metal,cell_area_um2,4992.15
dwc_engine_metal,core_area_um2,20323.4
dwc_engine_metal,die_area_um2,21097.8
dwc_engine_metal,excepted_endpoints,4048
dwc_engine_metal,exceptions,13
dwc_engine_metal,hold_slack_ns,0.008075
dwc_engine_metal,latency_over_lane_bound,11
dwc_engine_metal,max_delays_ns,0.943
dwc_engine_metal,period_ns,0.943
dwc_engine_metal,power_mw,37.2854
dwc_engine_metal,setup_slack_ns,0.138997
dwc_engine_metal,stride1_input_rate_ratio,0.999872
dwc_engine_metal,stride1_output_rate_ratio,0.999756
dwc_engine_metal,synth_cells,26387
dwc_engine_metal,timed_endpoints,30662
dwc_engine_metal,wire_length_um,302195
dwc_engine_od,bench_lanes,4
dwc_engine_od,bench_latency_cycles,11
dwc_engine_od,bench_padding_latency_cycles,1037
dwc_engine_od,bench_stride1_in_rate,0.499936
dwc_engine_od,bench_stride1_out_rate,0.499878
dwc_engine_od,cell_area_um2,4992.15
dwc_engine_od,core_area_um2,20323.4
dwc_engine_od,die_area_um2,21097.8
dwc_engine_od,excepted_endpoints,4048
dwc_engine_od,exceptions,13
dwc_engine_od,hold_slack_ns,0.008556
dwc_engine_od,latency_over_lane_bound,11
dwc_engine_od,max_delays_ns,0.833
dwc_engine_od,period_ns,0.833
dwc_engine_od,power_mw,42.128
dwc_engine_od,setup_slack_ns,0.029
dwc_engine_od,stride1_input_rate_ratio,0.999872
dwc_engine_od,stride1_output_rate_ratio,0.999756
dwc_engine_od,synth_cells,26698
dwc_engine_od,timed_endpoints,30660
dwc_engine_od,wire_length_um,302010
dwc_engine_od_metal,bench_lanes,4
dwc_engine_od_metal,bench_latency_cycles,11
dwc_engine_od_metal,bench_padding_latency_cycles,1037
dwc_engine_od_metal,bench_stride1_in_rate,0.499936
dwc_engine_od_metal,bench_stride1_out_rate,0.499878
dwc_engine_od_metal,cell_area_um2,4992.15
dwc_engine_od_metal,core_area_um2,20323.4
dwc_engine_od_metal,die_area_um2,21097.8
dwc_engine_od_metal,excepted_endpoints,4048
dwc_engine_od_metal,exceptions,13
dwc_engine_od_metal,hold_slack_ns,0.008075
dwc_engine_od_metal,latency_over_lane_bound,11
dwc_engine_od_metal,max_delays_ns,0.833
dwc_engine_od_metal,period_ns,0.833
dwc_engine_od_metal,power_mw,42.129
dwc_engine_od_metal,setup_slack_ns,0.028997
dwc_engine_od_metal,stride1_input_rate_ratio,0.999872
dwc_engine_od_metal,stride1_output_rate_ratio,0.999756
dwc_engine_od_metal,synth_cells,26387
dwc_engine_od_metal,timed_endpoints,30662
dwc_engine_od_metal,wire_length_um,302195
dwc_engine_w256,bench_lanes,4
dwc_engine_w256,bench_latency_cycles,11
dwc_engine_w256,bench_padding_latency_cycles,525
dwc_engine_w256,bench_stride1_in_rate,0.499938
dwc_engine_w256,bench_stride1_out_rate,0.499878
dwc_engine_w256,cell_area_um2,4846.17
dwc_engine_w256,core_area_um2,14116.6
dwc_engine_w256,die_area_um2,14762.9
dwc_engine_w256,excepted_endpoints,4044
dwc_engine_w256,exceptions,13
dwc_engine_w256,hold_slack_ns,0.006128
dwc_engine_w256,latency_over_lane_bound,11
dwc_engine_w256,max_delays_ns,0.943
dwc_engine_w256,period_ns,0.943
dwc_engine_w256,power_mw,37.3919
dwc_engine_w256,setup_slack_ns,0.142299
dwc_engine_w256,stride1_input_rate_ratio,0.999876
dwc_engine_w256,stride1_output_rate_ratio,0.999756
dwc_engine_w256,synth_cells,26578
dwc_engine_w256,timed_endpoints,30615
dwc_engine_w256,wire_length_um,255383
dwc_engine_w256_od,bench_lanes,4
dwc_engine_w256_od,bench_latency_cycles,11
dwc_engine_w256_od,bench_padding_latency_cycles,525
dwc_engine_w256_od,bench_stride1_in_rate,0.499938
dwc_engine_w256_od,bench_stride1_out_rate,0.499878
dwc_engine_w256_od,cell_area_um2,4846.17
dwc_engine_w256_od,core_area_um2,14116.6
dwc_engine_w256_od,die_area_um2,14762.9
dwc_engine_w256_od,excepted_endpoints,4044
dwc_engine_w256_od,exceptions,13
dwc_engine_w256_od,hold_slack_ns,0.006128
dwc_engine_w256_od,latency_over_lane_bound,11
dwc_engine_w256_od,max_delays_ns,0.833
dwc_engine_w256_od,period_ns,0.833
dwc_engine_w256_od,power_mw,41.8156
dwc_engine_w256_od,setup_slack_ns,0.032299
dwc_engine_w256_od,stride1_input_rate_ratio,0.999876
dwc_engine_w256_od,stride1_output_rate_ratio,0.999756
dwc_engine_w256_od,synth_cells,26578
dwc_engine_w256_od,timed_endpoints,30615
dwc_engine_w256_od,wire_length_um,255383
