name,figure,value
oleron,bench_cycles,234463
oleron,bench_luma_samples_per_cycle,3.35
oleron,bench_luma_samples_per_cycle_best_block,5.38
oleron,bench_other_block_row_cycles,155130
oleron,bench_output_samples,691200
oleron,bench_peak_outstanding_reads,64
oleron,bench_polar_block_row_cycles,79333
oleron,bench_polar_block_row_share_pct,33
oleron,bench_prefetch_tiles_checked,5027
oleron,bench_read_bursts,80432
oleron,bench_read_bytes_per_sample_x100,372
oleron,bench_repeated_read_bursts,37232
oleron,bench_samples_per_kcycle,2948
oleron,bench_start_to_first_read_cycles,3316
oleron,cell_area_um2,11813.7
oleron,core_area_um2,46128.8
oleron,die_area_um2,47328.9
oleron,die_aspect,1.6
oleron,excepted_endpoints,5148
oleron,exceptions,14
oleron,hold_slack_ns,0.002596
oleron,max_delays_ns,10.941
oleron,period_ns,0.941
oleron,power_mw,69.7433
oleron,setup_slack_ns,0.050056
oleron,synth_cells,67725
oleron,timed_endpoints,62892
oleron,wire_length_um,642645
