name,figure,value
erc_slice,bench_copies_per_kcycle,4000
erc_slice,bench_credit_loop_limit_link0_copies_per_kcycle,1000
erc_slice,bench_credit_loop_limit_link1_copies_per_kcycle,1000
erc_slice,bench_credit_loop_limit_link2_copies_per_kcycle,1000
erc_slice,bench_credit_loop_limit_link3_copies_per_kcycle,1000
erc_slice,bench_credit_loop_over_link0_copies_per_kcycle,923
erc_slice,bench_credit_loop_over_link1_copies_per_kcycle,923
erc_slice,bench_credit_loop_over_link2_copies_per_kcycle,923
erc_slice,bench_credit_loop_over_link3_copies_per_kcycle,923
erc_slice,bench_cycles,15823
erc_slice,bench_decrements_per_kcycle,4000
erc_slice,bench_desc_per_kcycle,1000
erc_slice,bench_desc_to_copy_cycles,9
erc_slice,bench_head_of_line_txd_to_free_cycles,12
erc_slice,bench_in_turn_copies_per_kcycle,4000
erc_slice,bench_in_turn_decrements_per_kcycle,4000
erc_slice,bench_in_turn_desc_per_kcycle,1000
erc_slice,bench_one_file_link0_longest_wait,3
erc_slice,bench_one_file_link1_longest_wait,4
erc_slice,bench_one_file_link2_longest_wait,3
erc_slice,bench_one_file_link3_longest_wait,3
erc_slice,bench_random_banks_txd_held_per_kcycle,0
erc_slice,bench_steady_from_ns,4521
erc_slice,bench_steady_to_ns,7251
erc_slice,bench_surplus_300_underflow_added,255
erc_slice,bench_txd_to_free_cycles,9
erc_slice,cell_area_um2,844.109
erc_slice,core_area_um2,6691.23
erc_slice,die_area_um2,7062.26
erc_slice,excepted_endpoints,808
erc_slice,exceptions,12
erc_slice,hold_slack_ns,0.008124
erc_slice,max_delays_ns,0.909
erc_slice,period_ns,0.909
erc_slice,power_mw,20.1114
erc_slice,setup_slack_ns,0.018705
erc_slice,synth_cells,3299
erc_slice,timed_endpoints,6924
erc_slice,wire_length_um,44809
erc_slice_eco,bench_copies_per_kcycle,4000
erc_slice_eco,bench_credit_loop_limit_link0_copies_per_kcycle,1000
erc_slice_eco,bench_credit_loop_limit_link1_copies_per_kcycle,1000
erc_slice_eco,bench_credit_loop_limit_link2_copies_per_kcycle,1000
erc_slice_eco,bench_credit_loop_limit_link3_copies_per_kcycle,1000
erc_slice_eco,bench_credit_loop_over_link0_copies_per_kcycle,923
erc_slice_eco,bench_credit_loop_over_link1_copies_per_kcycle,923
erc_slice_eco,bench_credit_loop_over_link2_copies_per_kcycle,923
erc_slice_eco,bench_credit_loop_over_link3_copies_per_kcycle,923
erc_slice_eco,bench_cycles,15080
erc_slice_eco,bench_decrements_per_kcycle,4000
erc_slice_eco,bench_desc_per_kcycle,1000
erc_slice_eco,bench_desc_to_copy_cycles,9
erc_slice_eco,bench_head_of_line_txd_to_free_cycles,12
erc_slice_eco,bench_in_turn_copies_per_kcycle,4000
erc_slice_eco,bench_in_turn_decrements_per_kcycle,4000
erc_slice_eco,bench_in_turn_desc_per_kcycle,1000
erc_slice_eco,bench_one_file_link0_longest_wait,3
erc_slice_eco,bench_one_file_link1_longest_wait,3
erc_slice_eco,bench_one_file_link2_longest_wait,3
erc_slice_eco,bench_one_file_link3_longest_wait,3
erc_slice_eco,bench_random_banks_txd_held_per_kcycle,0
erc_slice_eco,bench_steady_from_ns,4607
erc_slice_eco,bench_steady_to_ns,7607
erc_slice_eco,bench_surplus_300_underflow_added,255
erc_slice_eco,bench_txd_to_free_cycles,9
erc_slice_eco,cell_area_um2,837.913
erc_slice_eco,core_area_um2,6691.23
erc_slice_eco,die_area_um2,7062.26
erc_slice_eco,excepted_endpoints,808
erc_slice_eco,exceptions,12
erc_slice_eco,hold_slack_ns,0.009828
erc_slice_eco,max_delays_ns,1
erc_slice_eco,period_ns,1
erc_slice_eco,power_mw,28.3563
erc_slice_eco,setup_slack_ns,0.052611
erc_slice_eco,synth_cells,3304
erc_slice_eco,timed_endpoints,6912
erc_slice_eco,wire_length_um,44168.4
erc_top,bench_copies_per_kcycle,4000
erc_top,bench_credit_loop_limit_link0_copies_per_kcycle,1000
erc_top,bench_credit_loop_limit_link1_copies_per_kcycle,1000
erc_top,bench_credit_loop_limit_link2_copies_per_kcycle,1000
erc_top,bench_credit_loop_limit_link3_copies_per_kcycle,1000
erc_top,bench_credit_loop_over_link0_copies_per_kcycle,923
erc_top,bench_credit_loop_over_link1_copies_per_kcycle,923
erc_top,bench_credit_loop_over_link2_copies_per_kcycle,923
erc_top,bench_credit_loop_over_link3_copies_per_kcycle,923
erc_top,bench_cycles,15823
erc_top,bench_decrements_per_kcycle,4000
erc_top,bench_desc_per_kcycle,1000
erc_top,bench_desc_to_copy_cycles,9
erc_top,bench_head_of_line_txd_to_free_cycles,12
erc_top,bench_in_turn_copies_per_kcycle,4000
erc_top,bench_in_turn_decrements_per_kcycle,4000
erc_top,bench_in_turn_desc_per_kcycle,1000
erc_top,bench_one_file_link0_longest_wait,3
erc_top,bench_one_file_link1_longest_wait,3
erc_top,bench_one_file_link2_longest_wait,3
erc_top,bench_one_file_link3_longest_wait,3
erc_top,bench_random_banks_txd_held_per_kcycle,0
erc_top,bench_steady_from_ns,4521
erc_top,bench_steady_to_ns,7251
erc_top,bench_surplus_300_underflow_added,255
erc_top,bench_txd_to_free_cycles,9
erc_top,cell_area_um2,11058.6
erc_top,core_area_um2,68567.8
erc_top,die_area_um2,69826.6
erc_top,excepted_endpoints,298
erc_top,exceptions,16
erc_top,hold_slack_ns,0.00117
erc_top,max_delays_ns,0.909
erc_top,period_ns,0.909
erc_top,power_mw,172.931
erc_top,setup_slack_ns,0.024567
erc_top,synth_cells,60178
erc_top,timed_endpoints,40378
erc_top,wire_length_um,743585
erc_top_eco,bench_copies_per_kcycle,4000
erc_top_eco,bench_credit_loop_limit_link0_copies_per_kcycle,1000
erc_top_eco,bench_credit_loop_limit_link1_copies_per_kcycle,1000
erc_top_eco,bench_credit_loop_limit_link2_copies_per_kcycle,1000
erc_top_eco,bench_credit_loop_limit_link3_copies_per_kcycle,1000
erc_top_eco,bench_credit_loop_over_link0_copies_per_kcycle,923
erc_top_eco,bench_credit_loop_over_link1_copies_per_kcycle,923
erc_top_eco,bench_credit_loop_over_link2_copies_per_kcycle,923
erc_top_eco,bench_credit_loop_over_link3_copies_per_kcycle,923
erc_top_eco,bench_cycles,15080
erc_top_eco,bench_decrements_per_kcycle,4000
erc_top_eco,bench_desc_per_kcycle,1000
erc_top_eco,bench_desc_to_copy_cycles,9
erc_top_eco,bench_head_of_line_txd_to_free_cycles,12
erc_top_eco,bench_in_turn_copies_per_kcycle,4000
erc_top_eco,bench_in_turn_decrements_per_kcycle,4000
erc_top_eco,bench_in_turn_desc_per_kcycle,1000
erc_top_eco,bench_one_file_link0_longest_wait,3
erc_top_eco,bench_one_file_link1_longest_wait,3
erc_top_eco,bench_one_file_link2_longest_wait,3
erc_top_eco,bench_one_file_link3_longest_wait,3
erc_top_eco,bench_random_banks_txd_held_per_kcycle,0
erc_top_eco,bench_steady_from_ns,4607
erc_top_eco,bench_steady_to_ns,7607
erc_top_eco,bench_surplus_300_underflow_added,255
erc_top_eco,bench_txd_to_free_cycles,9
erc_top_eco,cell_area_um2,10669.8
erc_top_eco,core_area_um2,68567.8
erc_top_eco,die_area_um2,69826.6
erc_top_eco,excepted_endpoints,290
erc_top_eco,exceptions,16
erc_top_eco,hold_slack_ns,0.005018
erc_top_eco,max_delays_ns,1
erc_top_eco,period_ns,1
erc_top_eco,power_mw,285.004
erc_top_eco,setup_slack_ns,0.011507
erc_top_eco,synth_cells,57282
erc_top_eco,timed_endpoints,39879
erc_top_eco,wire_length_um,725470
