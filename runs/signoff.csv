name,figure,value
corridor_tm,bench_backpressure_delivered,6046
corridor_tm,bench_backpressure_discarded,1459
corridor_tm,bench_bank_pattern_dequeue_rate,1
corridor_tm,bench_bank_pattern_enqueue_rate,1
corridor_tm,bench_busy_write_lost_slots,1
corridor_tm,bench_busy_write_wait,24
corridor_tm,bench_config_transfer_cycles,10
corridor_tm,bench_dequeue_rate,1
corridor_tm,bench_empty_bearer_latency,8
corridor_tm,bench_enqueue_rate,1
corridor_tm,bench_group_latency_max,10
corridor_tm,bench_list_pair_latency_max,8
corridor_tm,bench_parity_dequeue_rate,0.978
corridor_tm,bench_parity_sweep_round,1813
corridor_tm,bench_race_drops,18
corridor_tm,bench_slice_share,0.75
corridor_tm,bench_slices_per_cell,4
corridor_tm,bench_store_capacity,3586
corridor_tm,bench_sweep_round,650
corridor_tm,bench_two_slice_dequeue_rate,1
corridor_tm,cell_area_um2,15994.9
corridor_tm,core_area_um2,43253.1
corridor_tm,die_area_um2,44322.7
corridor_tm,excepted_endpoints,37098
corridor_tm,exceptions,14
corridor_tm,hold_slack_ns,0.015801
corridor_tm,max_delays_ns,24.0221
corridor_tm,period_ns,1.2269
corridor_tm,power_mw,170.988
corridor_tm,setup_slack_ns,0.065589
corridor_tm,synth_cells,87422
corridor_tm,timed_endpoints,80276
corridor_tm,wire_length_um,1.04345e+06
corridor_tm-950,bench_backpressure_delivered,6079
corridor_tm-950,bench_backpressure_discarded,1469
corridor_tm-950,bench_bank_pattern_dequeue_rate,1
corridor_tm-950,bench_bank_pattern_enqueue_rate,1
corridor_tm-950,bench_busy_write_lost_slots,1
corridor_tm-950,bench_busy_write_wait,21
corridor_tm-950,bench_config_transfer_cycles,9
corridor_tm-950,bench_dequeue_rate,1
corridor_tm-950,bench_empty_bearer_latency,8
corridor_tm-950,bench_enqueue_rate,1
corridor_tm-950,bench_group_latency_max,10
corridor_tm-950,bench_list_pair_latency_max,8
corridor_tm-950,bench_parity_dequeue_rate,0.978
corridor_tm-950,bench_parity_sweep_round,1812
corridor_tm-950,bench_race_drops,17
corridor_tm-950,bench_slice_share,0.75
corridor_tm-950,bench_slices_per_cell,4
corridor_tm-950,bench_store_capacity,3586
corridor_tm-950,bench_sweep_round,626
corridor_tm-950,bench_two_slice_dequeue_rate,1
corridor_tm-950,cell_area_um2,16710
corridor_tm-950,core_area_um2,43253.1
corridor_tm-950,die_area_um2,44322.7
corridor_tm-950,excepted_endpoints,36530
corridor_tm-950,exceptions,14
corridor_tm-950,hold_slack_ns,0.012436
corridor_tm-950,max_delays_ns,23.7171
corridor_tm-950,period_ns,1.0526
corridor_tm-950,power_mw,131.864
corridor_tm-950,setup_slack_ns,-0.001664
corridor_tm-950,synth_cells,88351
corridor_tm-950,timed_endpoints,78892
corridor_tm-950,wire_length_um,1.03828e+06
corridor_tm-eco,bench_backpressure_delivered,6037
corridor_tm-eco,bench_backpressure_discarded,1467
corridor_tm-eco,bench_bank_pattern_dequeue_rate,1
corridor_tm-eco,bench_bank_pattern_enqueue_rate,1
corridor_tm-eco,bench_busy_write_lost_slots,1
corridor_tm-eco,bench_busy_write_wait,23
corridor_tm-eco,bench_config_transfer_cycles,9
corridor_tm-eco,bench_dequeue_rate,1
corridor_tm-eco,bench_empty_bearer_latency,8
corridor_tm-eco,bench_enqueue_rate,1
corridor_tm-eco,bench_group_latency_max,10
corridor_tm-eco,bench_list_pair_latency_max,8
corridor_tm-eco,bench_parity_dequeue_rate,0.978
corridor_tm-eco,bench_parity_sweep_round,1807
corridor_tm-eco,bench_race_drops,18
corridor_tm-eco,bench_slice_share,0.75
corridor_tm-eco,bench_slices_per_cell,4
corridor_tm-eco,bench_store_capacity,3586
corridor_tm-eco,bench_sweep_round,623
corridor_tm-eco,bench_two_slice_dequeue_rate,1
corridor_tm-eco,cell_area_um2,15994.9
corridor_tm-eco,core_area_um2,43253.1
corridor_tm-eco,die_area_um2,44322.7
corridor_tm-eco,hold_slack_ns,0.015801
corridor_tm-eco,period_ns,1.1764
corridor_tm-eco,power_mw,174.851
corridor_tm-eco,setup_slack_ns,0.015088
corridor_tm-eco,synth_cells,87422
corridor_tm-eco,wire_length_um,1.04345e+06
corridor_tm-lp,bench_backpressure_delivered,6037
corridor_tm-lp,bench_backpressure_discarded,1467
corridor_tm-lp,bench_bank_pattern_dequeue_rate,1
corridor_tm-lp,bench_bank_pattern_enqueue_rate,1
corridor_tm-lp,bench_busy_write_lost_slots,1
corridor_tm-lp,bench_busy_write_wait,23
corridor_tm-lp,bench_config_transfer_cycles,9
corridor_tm-lp,bench_dequeue_rate,1
corridor_tm-lp,bench_empty_bearer_latency,8
corridor_tm-lp,bench_enqueue_rate,1
corridor_tm-lp,bench_group_latency_max,10
corridor_tm-lp,bench_list_pair_latency_max,8
corridor_tm-lp,bench_parity_dequeue_rate,0.978
corridor_tm-lp,bench_parity_sweep_round,1807
corridor_tm-lp,bench_race_drops,18
corridor_tm-lp,bench_slice_share,0.75
corridor_tm-lp,bench_slices_per_cell,4
corridor_tm-lp,bench_store_capacity,3586
corridor_tm-lp,bench_sweep_round,623
corridor_tm-lp,bench_two_slice_dequeue_rate,1
corridor_tm-lp,cell_area_um2,16079.9
corridor_tm-lp,core_area_um2,43253.1
corridor_tm-lp,die_area_um2,44322.7
corridor_tm-lp,excepted_endpoints,37094
corridor_tm-lp,exceptions,14
corridor_tm-lp,hold_slack_ns,0.015745
corridor_tm-lp,max_delays_ns,23.9337
corridor_tm-lp,period_ns,1.1764
corridor_tm-lp,power_mw,118.309
corridor_tm-lp,setup_slack_ns,0.040902
corridor_tm-lp,synth_cells,88095
corridor_tm-lp,timed_endpoints,80016
corridor_tm-lp,wire_length_um,1.01731e+06
corridor_tm-remap,bench_backpressure_delivered,6037
corridor_tm-remap,bench_backpressure_discarded,1467
corridor_tm-remap,bench_bank_pattern_dequeue_rate,1
corridor_tm-remap,bench_bank_pattern_enqueue_rate,1
corridor_tm-remap,bench_busy_write_lost_slots,1
corridor_tm-remap,bench_busy_write_wait,23
corridor_tm-remap,bench_config_transfer_cycles,9
corridor_tm-remap,bench_dequeue_rate,1
corridor_tm-remap,bench_empty_bearer_latency,8
corridor_tm-remap,bench_enqueue_rate,1
corridor_tm-remap,bench_group_latency_max,10
corridor_tm-remap,bench_list_pair_latency_max,8
corridor_tm-remap,bench_parity_dequeue_rate,0.978
corridor_tm-remap,bench_parity_sweep_round,1807
corridor_tm-remap,bench_race_drops,18
corridor_tm-remap,bench_slice_share,0.75
corridor_tm-remap,bench_slices_per_cell,4
corridor_tm-remap,bench_store_capacity,3586
corridor_tm-remap,bench_sweep_round,623
corridor_tm-remap,bench_two_slice_dequeue_rate,1
corridor_tm-remap,cell_area_um2,16206.5
corridor_tm-remap,core_area_um2,43253.1
corridor_tm-remap,die_area_um2,44322.7
corridor_tm-remap,excepted_endpoints,36536
corridor_tm-remap,exceptions,14
corridor_tm-remap,hold_slack_ns,0.015699
corridor_tm-remap,max_delays_ns,23.9337
corridor_tm-remap,period_ns,1.1764
corridor_tm-remap,power_mw,175.065
corridor_tm-remap,setup_slack_ns,0.024485
corridor_tm-remap,synth_cells,88194
corridor_tm-remap,timed_endpoints,78833
corridor_tm-remap,wire_length_um,1.06411e+06
