name,figure,value
lbf_group,bench_acq_lines_change_wait_cycles,12
lbf_group,bench_acq_lines_group_reads_per_block,1
lbf_group,bench_acq_lines_missed_slots,0
lbf_group,bench_acq_lines_read_bytes_per_cycle,7.35
lbf_group,bench_acq_spread_change_wait_cycles,12
lbf_group,bench_acq_spread_group_reads_per_block,1
lbf_group,bench_acq_spread_missed_slots,0
lbf_group,bench_acq_spread_read_bytes_per_cycle,5.98
lbf_group,bench_acqlen200_change_wait_cycles,12
lbf_group,bench_acqlen256_change_wait_cycles,12
lbf_group,bench_acqlen261_change_wait_cycles,12
lbf_group,bench_acqlen281_change_wait_cycles,12
lbf_group,bench_acqlen523_change_wait_cycles,12
lbf_group,bench_acqlen535_change_wait_cycles,12
lbf_group,bench_ahead523_1150_change_wait_cycles,12
lbf_group,bench_ahead835_1200_change_wait_cycles,12
lbf_group,bench_merge_ar_hold_cycles,4288
lbf_group,bench_merge_close_ack_pairs,90
lbf_group,bench_merge_merged_bursts,20
lbf_group,bench_merge_repeated_bursts,189
lbf_group,bench_missed_slots,0
lbf_group,bench_point_interval_cycles,2
lbf_group,bench_refetch_first_wait_after_fetch,-1000
lbf_group,bench_refetch_wait_after_fetch,21
lbf_group,bench_returns_back_to_back_bursts,19
lbf_group,bench_returns_step1_points,2500
lbf_group,bench_returns_step2_extra_latency,46
lbf_group,bench_returns_step2_stall_cycles,35
lbf_group,bench_whole_read_bursts,0
lbf_group,cell_area_um2,986337
lbf_group,core_area_um2,2.20108e+06
lbf_group,die_area_um2,2.24271e+06
lbf_group,excepted_endpoints,0
lbf_group,exceptions,4
lbf_group,hold_slack_ns,0.050075
lbf_group,period_ns,7.52
lbf_group,power_mw,63.2901
lbf_group,setup_slack_ns,-0.073982
lbf_group,synth_cells,88113
lbf_group,timed_endpoints,30502
lbf_group,wire_length_um,4.22184e+06
lbf_top,bench_acq_lines_change_wait_cycles,12
lbf_top,bench_acq_lines_group_reads_per_block,1
lbf_top,bench_acq_lines_missed_slots,0
lbf_top,bench_acq_lines_read_bytes_per_cycle,7.35
lbf_top,bench_acq_spread_change_wait_cycles,12
lbf_top,bench_acq_spread_group_reads_per_block,1
lbf_top,bench_acq_spread_missed_slots,0
lbf_top,bench_acq_spread_read_bytes_per_cycle,5.98
lbf_top,bench_merge_ar_hold_cycles,4288
lbf_top,bench_merge_close_ack_pairs,90
lbf_top,bench_merge_merged_bursts,20
lbf_top,bench_merge_repeated_bursts,189
lbf_top,bench_missed_slots,0
lbf_top,bench_point_interval_cycles,2
lbf_top,bench_returns_back_to_back_bursts,19
lbf_top,bench_returns_step1_points,2500
lbf_top,bench_returns_step2_extra_latency,46
lbf_top,bench_returns_step2_stall_cycles,35
lbf_top,cell_area_um2,911970
lbf_top,core_area_um2,1.51153e+07
lbf_top,die_area_um2,1.55542e+07
lbf_top,excepted_endpoints,776
lbf_top,exceptions,17
lbf_top,hold_slack_ns,0.050131
lbf_top,max_delays_ns,7.52
lbf_top,period_ns,7.52
lbf_top,power_mw,335.34
lbf_top,setup_slack_ns,0.09805
lbf_top,synth_cells,29541
lbf_top,timed_endpoints,30603
lbf_top,wire_length_um,1.0353e+07
