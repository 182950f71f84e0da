name,figure,value
dwc_engine,bench_lanes,4
dwc_engine,bench_latency_cycles,11
dwc_engine,bench_padding_latency_cycles,1037
dwc_engine,bench_stride1_in_rate,0.499936
dwc_engine,bench_stride1_out_rate,0.499878
dwc_engine,cell_area_um2,4855.9
dwc_engine,core_area_um2,20323.4
dwc_engine,die_area_um2,21097.8
dwc_engine,excepted_endpoints,3984
dwc_engine,exceptions,13
dwc_engine,hold_slack_ns,0.009674
dwc_engine,latency_over_lane_bound,11
dwc_engine,max_delays_ns,0.943
dwc_engine,period_ns,0.943
dwc_engine,power_mw,63.5175
dwc_engine,setup_slack_ns,0.156705
dwc_engine,stride1_input_rate_ratio,0.999872
dwc_engine,stride1_output_rate_ratio,0.999756
dwc_engine,synth_cells,26021
dwc_engine,timed_endpoints,30026
dwc_engine,wire_length_um,306059
dwc_engine_eco,bench_lanes,4
dwc_engine_eco,bench_latency_cycles,11
dwc_engine_eco,bench_padding_latency_cycles,1037
dwc_engine_eco,bench_stride1_in_rate,0.499936
dwc_engine_eco,bench_stride1_out_rate,0.499878
dwc_engine_eco,cell_area_um2,4925.65
dwc_engine_eco,core_area_um2,20323.4
dwc_engine_eco,die_area_um2,21097.8
dwc_engine_eco,excepted_endpoints,4048
dwc_engine_eco,exceptions,13
dwc_engine_eco,hold_slack_ns,0.009674
dwc_engine_eco,latency_over_lane_bound,11
dwc_engine_eco,max_delays_ns,0.943
dwc_engine_eco,period_ns,0.943
dwc_engine_eco,power_mw,63.748
dwc_engine_eco,setup_slack_ns,0.148408
dwc_engine_eco,stride1_input_rate_ratio,0.999872
dwc_engine_eco,stride1_output_rate_ratio,0.999756
dwc_engine_eco,synth_cells,25984
dwc_engine_eco,timed_endpoints,30329
dwc_engine_eco,wire_length_um,316392
dwc_engine_od,bench_lanes,4
dwc_engine_od,bench_latency_cycles,11
dwc_engine_od,bench_padding_latency_cycles,1037
dwc_engine_od,bench_stride1_in_rate,0.499936
dwc_engine_od,bench_stride1_out_rate,0.499878
dwc_engine_od,cell_area_um2,4855.9
dwc_engine_od,core_area_um2,20323.4
dwc_engine_od,die_area_um2,21097.8
dwc_engine_od,excepted_endpoints,3984
dwc_engine_od,exceptions,13
dwc_engine_od,hold_slack_ns,0.009674
dwc_engine_od,latency_over_lane_bound,11
dwc_engine_od,max_delays_ns,0.833
dwc_engine_od,period_ns,0.833
dwc_engine_od,power_mw,72.0172
dwc_engine_od,setup_slack_ns,0.046705
dwc_engine_od,stride1_input_rate_ratio,0.999872
dwc_engine_od,stride1_output_rate_ratio,0.999756
dwc_engine_od,synth_cells,26021
dwc_engine_od,timed_endpoints,30026
dwc_engine_od,wire_length_um,306059
dwc_engine_od_eco,bench_lanes,4
dwc_engine_od_eco,bench_latency_cycles,11
dwc_engine_od_eco,bench_padding_latency_cycles,1037
dwc_engine_od_eco,bench_stride1_in_rate,0.499936
dwc_engine_od_eco,bench_stride1_out_rate,0.499878
dwc_engine_od_eco,cell_area_um2,4925.65
dwc_engine_od_eco,core_area_um2,20323.4
dwc_engine_od_eco,die_area_um2,21097.8
dwc_engine_od_eco,excepted_endpoints,4048
dwc_engine_od_eco,exceptions,13
dwc_engine_od_eco,hold_slack_ns,0.009674
dwc_engine_od_eco,latency_over_lane_bound,11
dwc_engine_od_eco,max_delays_ns,0.833
dwc_engine_od_eco,period_ns,0.833
dwc_engine_od_eco,power_mw,72.2891
dwc_engine_od_eco,setup_slack_ns,0.038408
dwc_engine_od_eco,stride1_input_rate_ratio,0.999872
dwc_engine_od_eco,stride1_output_rate_ratio,0.999756
dwc_engine_od_eco,synth_cells,25984
dwc_engine_od_eco,timed_endpoints,30329
dwc_engine_od_eco,wire_length_um,316392
