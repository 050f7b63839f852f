name,figure,value
amo_bank,bench_cycles,5830
amo_bank,bench_park_cycles_max,6
amo_bank,bench_return_per_cycle,2
amo_bank,bench_take_per_cycle,2
amo_bank,cell_area_um2,5788.58
amo_bank,core_area_um2,11536.9
amo_bank,die_area_um2,11647.2
amo_bank,excepted_endpoints,0
amo_bank,exceptions,2
amo_bank,hold_slack_ns,0.010553
amo_bank,period_ns,1.25
amo_bank,power_mw,28.107
amo_bank,setup_slack_ns,0.064174
amo_bank,synth_cells,23590
amo_bank,timed_endpoints,27712
amo_bank,wire_length_um,211070
salinas_amo,bench_cycles,5830
salinas_amo,bench_park_cycles_max,6
salinas_amo,bench_return_per_cycle,2
salinas_amo,bench_take_per_cycle,2
salinas_amo,cell_area_um2,10333.3
salinas_amo,core_area_um2,141905
salinas_amo,die_area_um2,142430
salinas_amo,excepted_endpoints,4608
salinas_amo,exceptions,12
salinas_amo,hold_slack_ns,0.012419
salinas_amo,max_delays_ns,11.25
salinas_amo,period_ns,1.25
salinas_amo,power_mw,239.829
salinas_amo,setup_slack_ns,0.010966
salinas_amo,synth_cells,26377
salinas_amo,timed_endpoints,35566
salinas_amo,wire_length_um,1.20155e+06
