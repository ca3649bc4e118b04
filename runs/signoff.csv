name,figure,value
plu_slice,bench_acquire_grant_cycles,8
plu_slice,bench_hot_bank_stall_pct,86.28
plu_slice,bench_ops_per_cycle,4
plu_slice,bench_random_ops_per_cycle,3.87
plu_slice,bench_release_wake_cycles,10
plu_slice,cell_area_um2,2751.17
plu_slice,core_area_um2,10927.8
plu_slice,die_area_um2,10927.8
plu_slice,excepted_endpoints,0
plu_slice,exceptions,3
plu_slice,hold_slack_ns,0.01237
plu_slice,period_ns,1.25
plu_slice,power_mw,22.746
plu_slice,setup_slack_ns,0.035107
plu_slice,synth_cells,17405
plu_slice,timed_endpoints,13554
plu_slice,wire_length_um,154713
plu_slice_900,bench_acquire_grant_cycles,8
plu_slice_900,bench_hot_bank_stall_pct,86.28
plu_slice_900,bench_ops_per_cycle,4
plu_slice_900,bench_random_ops_per_cycle,3.87
plu_slice_900,bench_release_wake_cycles,10
plu_slice_900,cell_area_um2,2680.58
plu_slice_900,core_area_um2,10927.8
plu_slice_900,die_area_um2,10927.8
plu_slice_900,excepted_endpoints,0
plu_slice_900,exceptions,3
plu_slice_900,hold_slack_ns,0.013583
plu_slice_900,period_ns,1.111
plu_slice_900,power_mw,25.3793
plu_slice_900,setup_slack_ns,0.053202
plu_slice_900,synth_cells,17336
plu_slice_900,timed_endpoints,13554
plu_slice_900,wire_length_um,142259
plu_slice_spare,bench_acquire_grant_cycles,8
plu_slice_spare,bench_hot_bank_stall_pct,86.28
plu_slice_spare,bench_ops_per_cycle,4
plu_slice_spare,bench_random_ops_per_cycle,3.87
plu_slice_spare,bench_release_wake_cycles,10
plu_slice_spare,cell_area_um2,2749.39
plu_slice_spare,core_area_um2,10927.8
plu_slice_spare,die_area_um2,10927.8
plu_slice_spare,excepted_endpoints,0
plu_slice_spare,exceptions,3
plu_slice_spare,hold_slack_ns,0.010587
plu_slice_spare,period_ns,1.25
plu_slice_spare,power_mw,22.6794
plu_slice_spare,setup_slack_ns,0.079408
plu_slice_spare,synth_cells,17405
plu_slice_spare,timed_endpoints,13650
plu_slice_spare,wire_length_um,153624
yuma_plu,bench_acquire_grant_cycles,8
yuma_plu,bench_hot_bank_stall_pct,86.28
yuma_plu,bench_ops_per_cycle,4
yuma_plu,bench_random_ops_per_cycle,3.87
yuma_plu,bench_release_wake_cycles,10
yuma_plu,cell_area_um2,3737.76
yuma_plu,core_area_um2,109395
yuma_plu,die_area_um2,109395
yuma_plu,excepted_endpoints,28
yuma_plu,exceptions,7
yuma_plu,hold_slack_ns,0.011877
yuma_plu,max_delays_ns,1.25
yuma_plu,period_ns,1.25
yuma_plu,power_mw,190.678
yuma_plu,setup_slack_ns,0.066633
yuma_plu,synth_cells,16033
yuma_plu,timed_endpoints,17497
yuma_plu,wire_length_um,367989
yuma_plu_900,bench_acquire_grant_cycles,8
yuma_plu_900,bench_hot_bank_stall_pct,86.28
yuma_plu_900,bench_ops_per_cycle,4
yuma_plu_900,bench_random_ops_per_cycle,3.87
yuma_plu_900,bench_release_wake_cycles,10
yuma_plu_900,cell_area_um2,3821.33
yuma_plu_900,core_area_um2,109395
yuma_plu_900,die_area_um2,109395
yuma_plu_900,excepted_endpoints,28
yuma_plu_900,exceptions,7
yuma_plu_900,hold_slack_ns,0.007911
yuma_plu_900,max_delays_ns,1.111
yuma_plu_900,period_ns,1.111
yuma_plu_900,power_mw,212.638
yuma_plu_900,setup_slack_ns,0.010144
yuma_plu_900,synth_cells,16109
yuma_plu_900,timed_endpoints,17682
yuma_plu_900,wire_length_um,326669
yuma_plu_illegal_op_flag,bench_acquire_grant_cycles,8
yuma_plu_illegal_op_flag,bench_hot_bank_stall_pct,86.28
yuma_plu_illegal_op_flag,bench_ops_per_cycle,4
yuma_plu_illegal_op_flag,bench_random_ops_per_cycle,3.87
yuma_plu_illegal_op_flag,bench_release_wake_cycles,10
yuma_plu_illegal_op_flag,cell_area_um2,3822.15
yuma_plu_illegal_op_flag,core_area_um2,109395
yuma_plu_illegal_op_flag,die_area_um2,109395
yuma_plu_illegal_op_flag,excepted_endpoints,28
yuma_plu_illegal_op_flag,exceptions,7
yuma_plu_illegal_op_flag,hold_slack_ns,0.011168
yuma_plu_illegal_op_flag,max_delays_ns,1.25
yuma_plu_illegal_op_flag,period_ns,1.25
yuma_plu_illegal_op_flag,power_mw,190.203
yuma_plu_illegal_op_flag,setup_slack_ns,0.099002
yuma_plu_illegal_op_flag,synth_cells,16603
yuma_plu_illegal_op_flag,timed_endpoints,17822
yuma_plu_illegal_op_flag,wire_length_um,373753
yuma_plu_pool_short_events,bench_acquire_grant_cycles,8
yuma_plu_pool_short_events,bench_hot_bank_stall_pct,86.28
yuma_plu_pool_short_events,bench_ops_per_cycle,4
yuma_plu_pool_short_events,bench_random_ops_per_cycle,3.87
yuma_plu_pool_short_events,bench_release_wake_cycles,10
yuma_plu_pool_short_events,cell_area_um2,3781.89
yuma_plu_pool_short_events,core_area_um2,109395
yuma_plu_pool_short_events,die_area_um2,109395
yuma_plu_pool_short_events,excepted_endpoints,28
yuma_plu_pool_short_events,exceptions,7
yuma_plu_pool_short_events,hold_slack_ns,0.011877
yuma_plu_pool_short_events,max_delays_ns,1.25
yuma_plu_pool_short_events,period_ns,1.25
yuma_plu_pool_short_events,power_mw,190.749
yuma_plu_pool_short_events,setup_slack_ns,0.044329
yuma_plu_pool_short_events,synth_cells,16623
yuma_plu_pool_short_events,timed_endpoints,17682
yuma_plu_pool_short_events,wire_length_um,370984
yuma_plu_spare,bench_acquire_grant_cycles,8
yuma_plu_spare,bench_hot_bank_stall_pct,86.28
yuma_plu_spare,bench_ops_per_cycle,4
yuma_plu_spare,bench_random_ops_per_cycle,3.87
yuma_plu_spare,bench_release_wake_cycles,10
yuma_plu_spare,cell_area_um2,3822.15
yuma_plu_spare,core_area_um2,109395
yuma_plu_spare,die_area_um2,109395
yuma_plu_spare,excepted_endpoints,28
yuma_plu_spare,exceptions,7
yuma_plu_spare,hold_slack_ns,0.011041
yuma_plu_spare,max_delays_ns,1.25
yuma_plu_spare,period_ns,1.25
yuma_plu_spare,power_mw,190.203
yuma_plu_spare,setup_slack_ns,0.099058
yuma_plu_spare,synth_cells,16623
yuma_plu_spare,timed_endpoints,17820
yuma_plu_spare,wire_length_um,373646
