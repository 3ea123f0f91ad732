name,figure,value
bgu_bank,bench_gather_latency_bank0,5
bgu_bank,bench_gather_latency_bank1,5
bgu_bank,bench_gather_latency_bank2,5
bgu_bank,bench_gather_latency_bank3,5
bgu_bank,bench_terms_per_cycle,0.786
bgu_bank,cell_area_um2,13892.7
bgu_bank,core_area_um2,26437.2
bgu_bank,die_area_um2,26437.2
bgu_bank,excepted_endpoints,0
bgu_bank,exceptions,4
bgu_bank,hold_slack_ns,-0.010995
bgu_bank,period_ns,0.9375
bgu_bank,power_mw,75.0846
bgu_bank,setup_slack_ns,-0.228356
bgu_bank,synth_cells,65479
bgu_bank,timed_endpoints,71574
bgu_bank,wire_length_um,1.36171e+06
