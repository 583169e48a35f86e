name,figure,value
alcor_tile,bench_cycles_per_event,64
alcor_tile,bench_latency_cycles,217
alcor_tile,cell_area_um2,290732
alcor_tile,core_area_um2,678108
alcor_tile,die_area_um2,692816
alcor_tile,excepted_endpoints,0
alcor_tile,exceptions,2
alcor_tile,hold_slack_ns,0.025054
alcor_tile,period_ns,7.5
alcor_tile,power_mw,7.17496
alcor_tile,setup_slack_ns,0.091287
alcor_tile,synth_cells,13285
alcor_tile,timed_endpoints,9260
alcor_tile,wire_length_um,800047
