name,figure,value
brx,bench_acquisition_hold_cycles,1093
brx,bench_cycles,163258
brx,bench_payload_symbol_errors,0
brx,bench_payload_symbols_per_cycle,1
brx,cell_area_um2,7547.76
brx,core_area_um2,18106.7
brx,die_area_um2,18708.8
brx,excepted_endpoints,1148
brx,exceptions,18
brx,hold_slack_ns,0.006636
brx,max_delays_ns,1
brx,period_ns,1
brx,power_mw,41.652
brx,setup_slack_ns,0.00947
brx,synth_cells,52799
brx,timed_endpoints,18404
brx,wire_length_um,256390
