name,figure,value
brx,bench_acquisition_hold_cycles,1093
brx,bench_cycles,163258
brx,bench_payload_symbol_errors,0
brx,bench_payload_symbols_per_cycle,1
brx,cell_area_um2,7534.56
brx,core_area_um2,18106.7
brx,die_area_um2,18708.8
brx,excepted_endpoints,1152
brx,exceptions,18
brx,hold_slack_ns,0.008016
brx,max_delays_ns,1
brx,period_ns,1
brx,power_mw,32.1831
brx,setup_slack_ns,0.015112
brx,synth_cells,53262
brx,timed_endpoints,18376
brx,wire_length_um,257451
brx_1100,bench_acquisition_hold_cycles,1093
brx_1100,bench_cycles,163231
brx_1100,bench_payload_symbol_errors,0
brx_1100,bench_payload_symbols_per_cycle,1
brx_1100,cell_area_um2,7704.14
brx_1100,core_area_um2,18106.7
brx_1100,die_area_um2,18708.8
brx_1100,excepted_endpoints,1152
brx_1100,exceptions,18
brx_1100,hold_slack_ns,0.006767
brx_1100,max_delays_ns,1.909
brx_1100,period_ns,0.909
brx_1100,power_mw,34.7643
brx_1100,setup_slack_ns,0.013024
brx_1100,synth_cells,53262
brx_1100,timed_endpoints,18418
brx_1100,wire_length_um,260216
