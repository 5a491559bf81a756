name,figure,value
btb_bank,bench_cycles,5249
btb_bank,bench_full_end_ns,2853.83
btb_bank,bench_full_start_ns,811.429
btb_bank,bench_idle_end_ns,3895.45
btb_bank,bench_idle_start_ns,2874.25
btb_bank,bench_l1_round_trip_bank0,4
btb_bank,bench_l1_round_trip_bank1,4
btb_bank,bench_l1_round_trip_bank2,4
btb_bank,bench_l1_round_trip_bank3,4
btb_bank,bench_l2_round_trip_bank0,5
btb_bank,bench_l2_round_trip_bank1,5
btb_bank,bench_l2_round_trip_bank2,5
btb_bank,bench_l2_round_trip_bank3,5
btb_bank,bench_lookups_per_cycle,2
btb_bank,cell_area_um2,6105.38
btb_bank,core_area_um2,14328.1
btb_bank,die_area_um2,14514
btb_bank,excepted_endpoints,16
btb_bank,exceptions,3
btb_bank,hold_slack_ns,0.013274
btb_bank,period_ns,0.851
btb_bank,power_mw,46.231
btb_bank,setup_slack_ns,0.011536
btb_bank,synth_cells,22332
btb_bank,timed_endpoints,41926
btb_bank,wire_length_um,412537
meander_btb,bench_cycles,5249
meander_btb,bench_full_end_ns,2853.83
meander_btb,bench_full_start_ns,811.429
meander_btb,bench_idle_end_ns,3895.45
meander_btb,bench_idle_start_ns,2874.25
meander_btb,bench_l1_round_trip_bank0,4
meander_btb,bench_l1_round_trip_bank1,4
meander_btb,bench_l1_round_trip_bank2,4
meander_btb,bench_l1_round_trip_bank3,4
meander_btb,bench_l2_round_trip_bank0,5
meander_btb,bench_l2_round_trip_bank1,5
meander_btb,bench_l2_round_trip_bank2,5
meander_btb,bench_l2_round_trip_bank3,5
meander_btb,bench_lookups_per_cycle,2
meander_btb,cell_area_um2,3414.42
meander_btb,core_area_um2,15116
meander_btb,die_area_um2,75580.1
meander_btb,excepted_endpoints,2812
meander_btb,exceptions,25
meander_btb,hold_slack_ns,0.00435
meander_btb,max_delays_ns,0.851
meander_btb,period_ns,0.851
meander_btb,power_mw,202.998
meander_btb,setup_slack_ns,0.042523
meander_btb,synth_cells,15514
meander_btb,timed_endpoints,21530
meander_btb,wire_length_um,279664
meander_btb_eco,bench_cycles,5249
meander_btb_eco,bench_full_end_ns,2853.83
meander_btb_eco,bench_full_start_ns,811.429
meander_btb_eco,bench_idle_end_ns,3895.45
meander_btb_eco,bench_idle_start_ns,2874.25
meander_btb_eco,bench_l1_round_trip_bank0,4
meander_btb_eco,bench_l1_round_trip_bank1,4
meander_btb_eco,bench_l1_round_trip_bank2,4
meander_btb_eco,bench_l1_round_trip_bank3,4
meander_btb_eco,bench_l2_round_trip_bank0,5
meander_btb_eco,bench_l2_round_trip_bank1,5
meander_btb_eco,bench_l2_round_trip_bank2,5
meander_btb_eco,bench_l2_round_trip_bank3,5
meander_btb_eco,bench_lookups_per_cycle,2
meander_btb_eco,cell_area_um2,3414.42
meander_btb_eco,core_area_um2,15116
meander_btb_eco,die_area_um2,75580.1
meander_btb_eco,excepted_endpoints,2812
meander_btb_eco,exceptions,25
meander_btb_eco,hold_slack_ns,0.004348
meander_btb_eco,max_delays_ns,0.851
meander_btb_eco,period_ns,0.851
meander_btb_eco,power_mw,202.998
meander_btb_eco,setup_slack_ns,0.03264
meander_btb_eco,synth_cells,15391
meander_btb_eco,timed_endpoints,21530
meander_btb_eco,wire_length_um,279748
