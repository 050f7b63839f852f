name,figure,value
amo_bank,bench_cycles,5830
amo_bank,bench_park_cycles_max,6
amo_bank,bench_return_per_cycle,2
amo_bank,bench_take_per_cycle,2
amo_bank,cell_area_um2,5859.19
amo_bank,core_area_um2,11536.9
amo_bank,die_area_um2,11647.2
amo_bank,excepted_endpoints,0
amo_bank,exceptions,2
amo_bank,hold_slack_ns,0.010822
amo_bank,period_ns,1.25
amo_bank,power_mw,28.1199
amo_bank,setup_slack_ns,0.027958
amo_bank,synth_cells,23526
amo_bank,timed_endpoints,27712
amo_bank,wire_length_um,215553
amo_bank_eco,bench_bank0_take_share,0.126
amo_bank_eco,bench_bank1_take_share,0.126
amo_bank_eco,bench_bank2_take_share,0.125
amo_bank_eco,bench_bank3_take_share,0.125
amo_bank_eco,bench_bank4_take_share,0.124
amo_bank_eco,bench_bank5_take_share,0.123
amo_bank_eco,bench_bank6_take_share,0.124
amo_bank_eco,bench_bank7_take_share,0.126
amo_bank_eco,bench_cycles,5830
amo_bank_eco,bench_full_window_share_min,0.972
amo_bank_eco,bench_hold_back_park_cycles_max,11
amo_bank_eco,bench_live_words_max,14
amo_bank_eco,bench_park_cycles_max,6
amo_bank_eco,bench_return_per_cycle,2
amo_bank_eco,bench_take_per_cycle,2
amo_bank_eco,cell_area_um2,5837.76
amo_bank_eco,core_area_um2,11536.9
amo_bank_eco,die_area_um2,11647.2
amo_bank_eco,excepted_endpoints,0
amo_bank_eco,exceptions,2
amo_bank_eco,hold_slack_ns,0.010422
amo_bank_eco,period_ns,1.25
amo_bank_eco,power_mw,28.0877
amo_bank_eco,setup_slack_ns,0.02928
amo_bank_eco,synth_cells,23564
amo_bank_eco,timed_endpoints,27712
amo_bank_eco,wire_length_um,213033
salinas_amo,bench_cycles,5830
salinas_amo,bench_park_cycles_max,6
salinas_amo,bench_return_per_cycle,2
salinas_amo,bench_take_per_cycle,2
salinas_amo,cell_area_um2,10439.3
salinas_amo,core_area_um2,141905
salinas_amo,die_area_um2,142430
salinas_amo,excepted_endpoints,4546
salinas_amo,exceptions,12
salinas_amo,hold_slack_ns,0.012206
salinas_amo,max_delays_ns,11.25
salinas_amo,period_ns,1.25
salinas_amo,power_mw,239.731
salinas_amo,setup_slack_ns,0.066686
salinas_amo,synth_cells,26625
salinas_amo,timed_endpoints,35570
salinas_amo,wire_length_um,1.22161e+06
salinas_amo_eco,bench_bank0_take_share,0.126
salinas_amo_eco,bench_bank1_take_share,0.126
salinas_amo_eco,bench_bank2_take_share,0.125
salinas_amo_eco,bench_bank3_take_share,0.125
salinas_amo_eco,bench_bank4_take_share,0.124
salinas_amo_eco,bench_bank5_take_share,0.123
salinas_amo_eco,bench_bank6_take_share,0.124
salinas_amo_eco,bench_bank7_take_share,0.126
salinas_amo_eco,bench_cycles,5830
salinas_amo_eco,bench_full_window_share_min,0.972
salinas_amo_eco,bench_hold_back_park_cycles_max,11
salinas_amo_eco,bench_live_words_max,14
salinas_amo_eco,bench_park_cycles_max,6
salinas_amo_eco,bench_return_per_cycle,2
salinas_amo_eco,bench_take_per_cycle,2
salinas_amo_eco,cell_area_um2,10418.1
salinas_amo_eco,core_area_um2,141905
salinas_amo_eco,die_area_um2,142430
salinas_amo_eco,excepted_endpoints,4608
salinas_amo_eco,exceptions,12
salinas_amo_eco,hold_slack_ns,0.012551
salinas_amo_eco,max_delays_ns,11.25
salinas_amo_eco,period_ns,1.25
salinas_amo_eco,power_mw,239.505
salinas_amo_eco,setup_slack_ns,0.091837
salinas_amo_eco,synth_cells,26489
salinas_amo_eco,timed_endpoints,35566
salinas_amo_eco,wire_length_um,1.19764e+06
