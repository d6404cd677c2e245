name,figure,value
solent_sic,bench_cancellation_db,20.7
solent_sic,bench_cycles_per_sample,36
solent_sic,bench_latency_receive_cycles,45
solent_sic,bench_latency_transmit_cycles,50
solent_sic,cell_area_um2,8616.28
solent_sic,core_area_um2,27626.4
solent_sic,die_area_um2,28349.1
solent_sic,excepted_endpoints,0
solent_sic,exceptions,2
solent_sic,hold_slack_ns,0.008692
solent_sic,period_ns,0.904224
solent_sic,power_mw,194.953
solent_sic,setup_slack_ns,0.021347
solent_sic,synth_cells,41233
solent_sic,timed_endpoints,38850
solent_sic,wire_length_um,332385
solent_sic_clip_flag,bench_cancellation_db,20.7
solent_sic_clip_flag,bench_cycles_per_sample,36
solent_sic_clip_flag,bench_latency_receive_cycles,45
solent_sic_clip_flag,bench_latency_transmit_cycles,50
solent_sic_clip_flag,cell_area_um2,8616.28
solent_sic_clip_flag,core_area_um2,27626.4
solent_sic_clip_flag,die_area_um2,28349.1
solent_sic_clip_flag,excepted_endpoints,0
solent_sic_clip_flag,exceptions,2
solent_sic_clip_flag,hold_slack_ns,0.00869
solent_sic_clip_flag,period_ns,0.904224
solent_sic_clip_flag,power_mw,194.955
solent_sic_clip_flag,setup_slack_ns,0.019482
solent_sic_clip_flag,synth_cells,41325
solent_sic_clip_flag,timed_endpoints,38856
solent_sic_clip_flag,wire_length_um,332750
solent_sic_fast,bench_cancellation_db,20.7
solent_sic_fast,bench_cycles_per_sample,36
solent_sic_fast,bench_latency_receive_cycles,45
solent_sic_fast,bench_latency_transmit_cycles,50
solent_sic_fast,cell_area_um2,8337.86
solent_sic_fast,core_area_um2,27626.4
solent_sic_fast,die_area_um2,28349.1
solent_sic_fast,excepted_endpoints,0
solent_sic_fast,exceptions,2
solent_sic_fast,hold_slack_ns,0.008923
solent_sic_fast,period_ns,0.813802
solent_sic_fast,power_mw,137.321
solent_sic_fast,setup_slack_ns,0.008094
solent_sic_fast,synth_cells,41588
solent_sic_fast,timed_endpoints,38266
solent_sic_fast,wire_length_um,336205
solent_sic_fast_clip_hold,bench_cancellation_db,20.7
solent_sic_fast_clip_hold,bench_cycles_per_sample,36
solent_sic_fast_clip_hold,bench_latency_receive_cycles,45
solent_sic_fast_clip_hold,bench_latency_transmit_cycles,50
solent_sic_fast_clip_hold,cell_area_um2,8337.86
solent_sic_fast_clip_hold,core_area_um2,27626.4
solent_sic_fast_clip_hold,die_area_um2,28349.1
solent_sic_fast_clip_hold,excepted_endpoints,0
solent_sic_fast_clip_hold,exceptions,2
solent_sic_fast_clip_hold,hold_slack_ns,0.00891
solent_sic_fast_clip_hold,period_ns,0.813802
solent_sic_fast_clip_hold,power_mw,137.323
solent_sic_fast_clip_hold,setup_slack_ns,0.008093
solent_sic_fast_clip_hold,synth_cells,41782
solent_sic_fast_clip_hold,timed_endpoints,38276
solent_sic_fast_clip_hold,wire_length_um,336651
solent_sic_r,bench_cancellation_db,20.7
solent_sic_r,bench_cycles_per_sample,36
solent_sic_r,bench_latency_receive_cycles,45
solent_sic_r,bench_latency_transmit_cycles,50
solent_sic_r,cell_area_um2,8422.65
solent_sic_r,core_area_um2,20540.4
solent_sic_r,die_area_um2,21171
solent_sic_r,excepted_endpoints,0
solent_sic_r,exceptions,2
solent_sic_r,hold_slack_ns,0.00871
solent_sic_r,period_ns,0.904224
solent_sic_r,power_mw,194.299
solent_sic_r,setup_slack_ns,0.021383
solent_sic_r,synth_cells,41233
solent_sic_r,timed_endpoints,38828
solent_sic_r,wire_length_um,331452
solent_sic_r_clip_flag,bench_cancellation_db,20.7
solent_sic_r_clip_flag,bench_cycles_per_sample,36
solent_sic_r_clip_flag,bench_latency_receive_cycles,45
solent_sic_r_clip_flag,bench_latency_transmit_cycles,50
solent_sic_r_clip_flag,cell_area_um2,8422.65
solent_sic_r_clip_flag,core_area_um2,20540.4
solent_sic_r_clip_flag,die_area_um2,21171
solent_sic_r_clip_flag,excepted_endpoints,0
solent_sic_r_clip_flag,exceptions,2
solent_sic_r_clip_flag,hold_slack_ns,0.00871
solent_sic_r_clip_flag,period_ns,0.904224
solent_sic_r_clip_flag,power_mw,194.301
solent_sic_r_clip_flag,setup_slack_ns,0.019531
solent_sic_r_clip_flag,synth_cells,41325
solent_sic_r_clip_flag,timed_endpoints,38834
solent_sic_r_clip_flag,wire_length_um,331852
solent_sic_stall_flag,bench_cancellation_db,20.7
solent_sic_stall_flag,bench_cycles_per_sample,36
solent_sic_stall_flag,bench_latency_receive_cycles,45
solent_sic_stall_flag,bench_latency_transmit_cycles,50
solent_sic_stall_flag,cell_area_um2,9126.82
solent_sic_stall_flag,core_area_um2,27626.4
solent_sic_stall_flag,die_area_um2,28349.1
solent_sic_stall_flag,excepted_endpoints,0
solent_sic_stall_flag,exceptions,2
solent_sic_stall_flag,hold_slack_ns,0.008919
solent_sic_stall_flag,period_ns,0.904224
solent_sic_stall_flag,power_mw,195.112
solent_sic_stall_flag,setup_slack_ns,0.032977
solent_sic_stall_flag,synth_cells,41179
solent_sic_stall_flag,timed_endpoints,38824
solent_sic_stall_flag,wire_length_um,338074
