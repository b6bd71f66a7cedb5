name,figure,value
rgx_lane,bench_match_latency,6
rgx_lane,cell_area_um2,3380.15
rgx_lane,core_area_um2,14780.6
rgx_lane,die_area_um2,14780.6
rgx_lane,excepted_endpoints,0
rgx_lane,exceptions,2
rgx_lane,hold_slack_ns,0.007478
rgx_lane,period_ns,1.1765
rgx_lane,power_mw,40.6473
rgx_lane,setup_slack_ns,0.015807
rgx_lane,synth_cells,17769
rgx_lane,timed_endpoints,17400
rgx_lane,wire_length_um,238093
rgx_lane_compact,bench_match_latency,6
rgx_lane_compact,cell_area_um2,3320.29
rgx_lane_compact,core_area_um2,11906.6
rgx_lane_compact,die_area_um2,11906.6
rgx_lane_compact,excepted_endpoints,0
rgx_lane_compact,exceptions,2
rgx_lane_compact,hold_slack_ns,0.006001
rgx_lane_compact,period_ns,1.1765
rgx_lane_compact,power_mw,40.793
rgx_lane_compact,setup_slack_ns,0.032192
rgx_lane_compact,synth_cells,17769
rgx_lane_compact,timed_endpoints,17400
rgx_lane_compact,wire_length_um,231403
rgx_lane_ghz,bench_match_latency,6
rgx_lane_ghz,cell_area_um2,3380.15
rgx_lane_ghz,core_area_um2,14780.6
rgx_lane_ghz,die_area_um2,14780.6
rgx_lane_ghz,excepted_endpoints,0
rgx_lane_ghz,exceptions,2
rgx_lane_ghz,hold_slack_ns,0.007478
rgx_lane_ghz,period_ns,1
rgx_lane_ghz,power_mw,43.5196
rgx_lane_ghz,setup_slack_ns,0.015807
rgx_lane_ghz,synth_cells,17769
rgx_lane_ghz,timed_endpoints,17400
rgx_lane_ghz,wire_length_um,238093
rgx_lane_table256,bench_match_latency,6
rgx_lane_table256,cell_area_um2,3275.53
rgx_lane_table256,core_area_um2,11906.6
rgx_lane_table256,die_area_um2,11906.6
rgx_lane_table256,excepted_endpoints,0
rgx_lane_table256,exceptions,2
rgx_lane_table256,hold_slack_ns,0.007263
rgx_lane_table256,period_ns,1.1765
rgx_lane_table256,power_mw,39.2432
rgx_lane_table256,setup_slack_ns,0.022093
rgx_lane_table256,synth_cells,17679
rgx_lane_table256,timed_endpoints,17547
rgx_lane_table256,wire_length_um,202548
rgx_top,bench_cycles,5684
rgx_top,bench_text_gbps,9.804
rgx_top,cell_area_um2,5362.45
rgx_top,core_area_um2,163409
rgx_top,die_area_um2,163409
rgx_top,excepted_endpoints,336
rgx_top,exceptions,8
rgx_top,hold_slack_ns,0.006244
rgx_top,max_delays_ns,16.5072
rgx_top,period_ns,1.1765
rgx_top,power_mw,335.357
rgx_top,setup_slack_ns,0.19649
rgx_top,synth_cells,20919
rgx_top,timed_endpoints,40176
rgx_top,wire_length_um,401226
rgx_top_compact,bench_cycles,5684
rgx_top_compact,bench_text_gbps,9.804
rgx_top_compact,cell_area_um2,5296.51
rgx_top_compact,core_area_um2,136121
rgx_top_compact,die_area_um2,136121
rgx_top_compact,excepted_endpoints,336
rgx_top_compact,exceptions,8
rgx_top_compact,hold_slack_ns,0.006384
rgx_top_compact,max_delays_ns,16.4487
rgx_top_compact,period_ns,1.1765
rgx_top_compact,power_mw,336.373
rgx_top_compact,setup_slack_ns,0.043917
rgx_top_compact,synth_cells,20919
rgx_top_compact,timed_endpoints,40182
rgx_top_compact,wire_length_um,381949
rgx_top_eco1,bench_cycles,5686
rgx_top_eco1,bench_text_gbps,9.801
rgx_top_eco1,cell_area_um2,5171.74
rgx_top_eco1,core_area_um2,163409
rgx_top_eco1,die_area_um2,163409
rgx_top_eco1,excepted_endpoints,336
rgx_top_eco1,exceptions,8
rgx_top_eco1,hold_slack_ns,0.007115
rgx_top_eco1,max_delays_ns,6.50297
rgx_top_eco1,period_ns,1.1765
rgx_top_eco1,power_mw,575.941
rgx_top_eco1,setup_slack_ns,0.046114
rgx_top_eco1,synth_cells,20808
rgx_top_eco1,timed_endpoints,39976
rgx_top_eco1,wire_length_um,394452
rgx_top_eco2,bench_cycles,5686
rgx_top_eco2,bench_text_gbps,9.801
rgx_top_eco2,cell_area_um2,5258.03
rgx_top_eco2,core_area_um2,163409
rgx_top_eco2,die_area_um2,163409
rgx_top_eco2,excepted_endpoints,336
rgx_top_eco2,exceptions,8
rgx_top_eco2,hold_slack_ns,0.00725
rgx_top_eco2,max_delays_ns,6.43036
rgx_top_eco2,period_ns,1.1765
rgx_top_eco2,power_mw,576.718
rgx_top_eco2,setup_slack_ns,0.065708
rgx_top_eco2,synth_cells,20861
rgx_top_eco2,timed_endpoints,40038
rgx_top_eco2,wire_length_um,398982
rgx_top_ghz,bench_cycles,5684
rgx_top_ghz,bench_text_gbps,11.53
rgx_top_ghz,cell_area_um2,5362.45
rgx_top_ghz,core_area_um2,163409
rgx_top_ghz,die_area_um2,163409
rgx_top_ghz,excepted_endpoints,336
rgx_top_ghz,exceptions,8
rgx_top_ghz,hold_slack_ns,0.006244
rgx_top_ghz,max_delays_ns,16.3307
rgx_top_ghz,period_ns,1
rgx_top_ghz,power_mw,360.099
rgx_top_ghz,setup_slack_ns,0.01999
rgx_top_ghz,synth_cells,20919
rgx_top_ghz,timed_endpoints,40176
rgx_top_ghz,wire_length_um,401226
rgx_top_table256,bench_cycles,5684
rgx_top_table256,bench_text_gbps,9.804
rgx_top_table256,cell_area_um2,5271.98
rgx_top_table256,core_area_um2,136121
rgx_top_table256,die_area_um2,136121
rgx_top_table256,excepted_endpoints,336
rgx_top_table256,exceptions,8
rgx_top_table256,hold_slack_ns,0.007168
rgx_top_table256,max_delays_ns,16.428
rgx_top_table256,period_ns,1.1765
rgx_top_table256,power_mw,323.807
rgx_top_table256,setup_slack_ns,0.184409
rgx_top_table256,synth_cells,20919
rgx_top_table256,timed_endpoints,40174
rgx_top_table256,wire_length_um,366139
