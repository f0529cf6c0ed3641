name,figure,value
brx,bench_acquisition_hold_cycles,1093
brx,bench_cycles,163258
brx,bench_payload_symbol_errors,0
brx,bench_payload_symbols_per_cycle,1
brx,cell_area_um2,7647.37
brx,core_area_um2,18106.7
brx,die_area_um2,18708.8
brx,excepted_endpoints,1144
brx,exceptions,14
brx,hold_slack_ns,0.004303
brx,max_delays_ns,1
brx,period_ns,1
brx,power_mw,41.6713
brx,setup_slack_ns,0.010369
brx,synth_cells,52889
brx,timed_endpoints,19444
brx,wire_length_um,259380
