name,figure,value
brx,bench_acquisition_hold_cycles,1093
brx,bench_cycles,163258
brx,bench_payload_symbol_errors,0
brx,bench_payload_symbols_per_cycle,1
brx,cell_area_um2,7531.78
brx,core_area_um2,18106.7
brx,die_area_um2,18708.8
brx,excepted_endpoints,1152
brx,exceptions,18
brx,hold_slack_ns,0.008413
brx,max_delays_ns,1
brx,period_ns,1
brx,power_mw,32.2442
brx,setup_slack_ns,0.015734
brx,synth_cells,53262
brx,timed_endpoints,18384
brx,wire_length_um,256411
brx_1100,bench_acquisition_hold_cycles,1093
brx_1100,bench_cycles,163231
brx_1100,bench_payload_symbol_errors,0
brx_1100,bench_payload_symbols_per_cycle,1
brx_1100,cell_area_um2,7662.64
brx_1100,core_area_um2,18106.7
brx_1100,die_area_um2,18708.8
brx_1100,excepted_endpoints,1152
brx_1100,exceptions,18
brx_1100,hold_slack_ns,0.009319
brx_1100,max_delays_ns,1.909
brx_1100,period_ns,0.909
brx_1100,power_mw,34.5572
brx_1100,setup_slack_ns,0.016612
brx_1100,synth_cells,53262
brx_1100,timed_endpoints,18382
brx_1100,wire_length_um,259232
