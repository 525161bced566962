name,figure,value
vtt_partition,bench_clear_cycles,515
vtt_partition,bench_correction_cycles,459
vtt_partition,bench_corrections_completed,23
vtt_partition,bench_host_read_cycles,189
vtt_partition,bench_host_write_wait_cycles,449
vtt_partition,bench_presetn_pulse_wait_cycles,15
vtt_partition,bench_presetn_writes_kept,14
vtt_partition,bench_reads_per_cycle,2.7024
vtt_partition,bench_ready_low_pairs,4363
vtt_partition,bench_sample_events,22
vtt_partition,bench_samples_per_cycle,0.5
vtt_partition,bench_storm_cycles,10011
vtt_partition,bench_storm_end_ns,229875
vtt_partition,bench_storm_event_spacing,709
vtt_partition,bench_storm_start_ns,144855
vtt_partition,cell_area_um2,293570
vtt_partition,core_area_um2,1.11251e+06
vtt_partition,die_area_um2,1.12865e+06
vtt_partition,excepted_endpoints,0
vtt_partition,exceptions,4
vtt_partition,hold_slack_ns,0.070946
vtt_partition,period_ns,8.4918
vtt_partition,power_mw,25.7835
vtt_partition,setup_slack_ns,0.056292
vtt_partition,synth_cells,16918
vtt_partition,timed_endpoints,13446
vtt_partition,wire_length_um,1.11663e+06
vtt_top,bench_clear_cycles,515
vtt_top,bench_correction_cycles,459
vtt_top,bench_corrections_completed,23
vtt_top,bench_host_read_cycles,189
vtt_top,bench_host_write_wait_cycles,449
vtt_top,bench_presetn_pulse_wait_cycles,15
vtt_top,bench_presetn_writes_kept,14
vtt_top,bench_reads_per_cycle,2.7024
vtt_top,bench_ready_low_pairs,4363
vtt_top,bench_sample_events,22
vtt_top,bench_samples_per_cycle,0.5
vtt_top,bench_storm_cycles,10011
vtt_top,bench_storm_end_ns,229875
vtt_top,bench_storm_event_spacing,709
vtt_top,bench_storm_start_ns,144855
vtt_top,cell_area_um2,442783
vtt_top,core_area_um2,5.76948e+06
vtt_top,die_area_um2,5.81601e+06
vtt_top,excepted_endpoints,6992
vtt_top,exceptions,18
vtt_top,hold_slack_ns,0.081047
vtt_top,max_delays_ns,53
vtt_top,period_ns,8.4918
vtt_top,power_mw,153.012
vtt_top,setup_slack_ns,0.21155
vtt_top,synth_cells,21588
vtt_top,timed_endpoints,30776
vtt_top,wire_length_um,2.23321e+06
