name,figure,value
alcor_suf,bench_cycles_per_event,64
alcor_suf,bench_latency_cycles,217
alcor_suf,cell_area_um2,260597
alcor_suf,core_area_um2,3.65782e+06
alcor_suf,die_area_um2,3.72827e+06
alcor_suf,excepted_endpoints,1826
alcor_suf,exceptions,16
alcor_suf,hold_slack_ns,0.054302
alcor_suf,max_delays_ns,47.5
alcor_suf,period_ns,7.5
alcor_suf,power_mw,33.9983
alcor_suf,setup_slack_ns,0.294877
alcor_suf,synth_cells,9950
alcor_suf,timed_endpoints,11221
alcor_suf,wire_length_um,1.09501e+06
alcor_tile,bench_cycles_per_event,64
alcor_tile,bench_latency_cycles,217
alcor_tile,cell_area_um2,286811
alcor_tile,core_area_um2,651382
alcor_tile,die_area_um2,665785
alcor_tile,excepted_endpoints,0
alcor_tile,exceptions,2
alcor_tile,hold_slack_ns,0.024411
alcor_tile,period_ns,7.5
alcor_tile,power_mw,4.32893
alcor_tile,setup_slack_ns,0.47279
alcor_tile,synth_cells,13285
alcor_tile,timed_endpoints,9376
alcor_tile,wire_length_um,824556
