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
btb_bank,cell_area_um2,6033.99
btb_bank,core_area_um2,14328.1
btb_bank,die_area_um2,14514
btb_bank,excepted_endpoints,16
btb_bank,exceptions,3
btb_bank,hold_slack_ns,0.012149
btb_bank,period_ns,0.851
btb_bank,power_mw,45.9934
btb_bank,setup_slack_ns,0.008882
btb_bank,synth_cells,22331
btb_bank,timed_endpoints,41926
btb_bank,wire_length_um,423758
btb_bank_1250,bench_cycles,5250
btb_bank_1250,bench_full_end_ns,2679.6
btb_bank_1250,bench_full_start_ns,759.6
btb_bank_1250,bench_idle_end_ns,3658.8
btb_bank_1250,bench_idle_start_ns,2698.8
btb_bank_1250,bench_l1_round_trip_bank0,4
btb_bank_1250,bench_l1_round_trip_bank1,4
btb_bank_1250,bench_l1_round_trip_bank2,4
btb_bank_1250,bench_l1_round_trip_bank3,4
btb_bank_1250,bench_l2_round_trip_bank0,5
btb_bank_1250,bench_l2_round_trip_bank1,5
btb_bank_1250,bench_l2_round_trip_bank2,5
btb_bank_1250,bench_l2_round_trip_bank3,5
btb_bank_1250,bench_lookups_per_cycle,2
btb_bank_1250,cell_area_um2,6033.99
btb_bank_1250,core_area_um2,14328.1
btb_bank_1250,die_area_um2,14514
btb_bank_1250,excepted_endpoints,16
btb_bank_1250,exceptions,3
btb_bank_1250,hold_slack_ns,0.012149
btb_bank_1250,period_ns,0.8
btb_bank_1250,power_mw,48.6168
btb_bank_1250,setup_slack_ns,0.008882
btb_bank_1250,synth_cells,22331
btb_bank_1250,timed_endpoints,41926
btb_bank_1250,wire_length_um,423758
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
meander_btb,cell_area_um2,3373.74
meander_btb,core_area_um2,15116
meander_btb,die_area_um2,75580.1
meander_btb,excepted_endpoints,2828
meander_btb,exceptions,25
meander_btb,hold_slack_ns,0.00364
meander_btb,max_delays_ns,0.851
meander_btb,period_ns,0.851
meander_btb,power_mw,202.034
meander_btb,setup_slack_ns,0.079408
meander_btb,synth_cells,15631
meander_btb,timed_endpoints,21558
meander_btb,wire_length_um,277452
meander_btb_1250,bench_cycles,5250
meander_btb_1250,bench_full_end_ns,2679.6
meander_btb_1250,bench_full_start_ns,759.6
meander_btb_1250,bench_idle_end_ns,3658.8
meander_btb_1250,bench_idle_start_ns,2698.8
meander_btb_1250,bench_l1_round_trip_bank0,4
meander_btb_1250,bench_l1_round_trip_bank1,4
meander_btb_1250,bench_l1_round_trip_bank2,4
meander_btb_1250,bench_l1_round_trip_bank3,4
meander_btb_1250,bench_l2_round_trip_bank0,5
meander_btb_1250,bench_l2_round_trip_bank1,5
meander_btb_1250,bench_l2_round_trip_bank2,5
meander_btb_1250,bench_l2_round_trip_bank3,5
meander_btb_1250,bench_lookups_per_cycle,2
meander_btb_1250,cell_area_um2,3373.74
meander_btb_1250,core_area_um2,15116
meander_btb_1250,die_area_um2,75580.1
meander_btb_1250,excepted_endpoints,2828
meander_btb_1250,exceptions,25
meander_btb_1250,hold_slack_ns,0.00364
meander_btb_1250,max_delays_ns,0.8
meander_btb_1250,period_ns,0.8
meander_btb_1250,power_mw,213.896
meander_btb_1250,setup_slack_ns,0.028408
meander_btb_1250,synth_cells,15631
meander_btb_1250,timed_endpoints,21558
meander_btb_1250,wire_length_um,277452
