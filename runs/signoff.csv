name,figure,value
bgu,bench_gather_latency_bank0,5
bgu,bench_gather_latency_bank1,5
bgu,bench_gather_latency_bank2,5
bgu,bench_gather_latency_bank3,5
bgu,bench_terms_per_cycle,0.8722
bgu,cell_area_um2,2303.06
bgu,core_area_um2,163212
bgu,die_area_um2,163212
bgu,excepted_endpoints,770
bgu,exceptions,11
bgu,gather_latency_spread,0
bgu,hold_slack_ns,0.007701
bgu,max_delays_ns,0.9375
bgu,period_ns,0.9375
bgu,power_mw,336.403
bgu,setup_slack_ns,0.115589
bgu,synth_cells,6949
bgu,timed_endpoints,11072
bgu,wire_length_um,672155
bgu_bank,bench_gather_latency_bank0,5
bgu_bank,bench_gather_latency_bank1,5
bgu_bank,bench_gather_latency_bank2,5
bgu_bank,bench_gather_latency_bank3,5
bgu_bank,bench_terms_per_cycle,0.8722
bgu_bank,cell_area_um2,14072
bgu_bank,core_area_um2,30874.8
bgu_bank,die_area_um2,30874.8
bgu_bank,excepted_endpoints,0
bgu_bank,exceptions,4
bgu_bank,hold_slack_ns,0.005818
bgu_bank,period_ns,0.9375
bgu_bank,power_mw,77.4766
bgu_bank,setup_slack_ns,0.003399
bgu_bank,synth_cells,63712
bgu_bank,timed_endpoints,70336
bgu_bank,wire_length_um,1.46506e+06
