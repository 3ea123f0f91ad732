name,figure,value
bgu,bench_gather_latency_bank0,5
bgu,bench_gather_latency_bank1,5
bgu,bench_gather_latency_bank2,5
bgu,bench_gather_latency_bank3,5
bgu,bench_terms_per_cycle,0.8723
bgu,cell_area_um2,2201.1
bgu,core_area_um2,179658
bgu,die_area_um2,179658
bgu,excepted_endpoints,770
bgu,exceptions,11
bgu,gather_latency_spread,0
bgu,hold_slack_ns,0.010623
bgu,max_delays_ns,0.9375
bgu,period_ns,0.9375
bgu,power_mw,336.034
bgu,setup_slack_ns,0.096307
bgu,synth_cells,6771
bgu,timed_endpoints,11072
bgu,wire_length_um,711475
bgu_bank,bench_gather_latency_bank0,5
bgu_bank,bench_gather_latency_bank1,5
bgu_bank,bench_gather_latency_bank2,5
bgu_bank,bench_gather_latency_bank3,5
bgu_bank,bench_terms_per_cycle,0.8723
bgu_bank,cell_area_um2,13900.4
bgu_bank,core_area_um2,34490.9
bgu_bank,die_area_um2,34490.9
bgu_bank,excepted_endpoints,0
bgu_bank,exceptions,4
bgu_bank,hold_slack_ns,0.005575
bgu_bank,period_ns,0.9375
bgu_bank,power_mw,77.444
bgu_bank,setup_slack_ns,0.00273
bgu_bank,synth_cells,65935
bgu_bank,timed_endpoints,71246
bgu_bank,wire_length_um,1.46149e+06
