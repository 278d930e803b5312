name,figure,value
tqe_port,bench_abort_race_accepted,9
tqe_port,bench_abort_race_rejected,12
tqe_port,bench_aborts_accepted,280
tqe_port,bench_backlog_commits,11
tqe_port,bench_commits,1880
tqe_port,bench_cycles,30878
tqe_port,bench_dma_beats_per_100_cycles,86.1
tqe_port,bench_dma_frames,248
tqe_port,bench_last_place_fillers,9
tqe_port,bench_latency_cycles,11
tqe_port,bench_line_rate_pct,100
tqe_port,bench_line_rate_pct_commands,100
tqe_port,bench_line_rate_pct_mixed,100
tqe_port,bench_line_rate_pct_p0,100
tqe_port,bench_line_rate_pct_p1,100
tqe_port,bench_line_rate_pct_p2,100
tqe_port,bench_line_rate_pct_p3,100
tqe_port,bench_line_rate_pct_small_writes,100
tqe_port,bench_responses_extended,463
tqe_port,bench_responses_short,1417
tqe_port,bench_rx_stall_cycles,0
tqe_port,bench_rx_stall_cycles_commands,0
tqe_port,bench_rx_stall_cycles_mixed,0
tqe_port,bench_rx_stall_cycles_small_writes,0
tqe_port,bench_window_end_ns,7097
tqe_port,bench_window_start_ns,2609
tqe_port,cell_area_um2,3058.59
tqe_port,core_area_um2,5233.58
tqe_port,die_area_um2,5578.02
tqe_port,excepted_endpoints,1504
tqe_port,exceptions,18
tqe_port,hold_slack_ns,0.010621
tqe_port,max_delays_ns,16.6665
tqe_port,period_ns,1.111
tqe_port,power_mw,2.02639
tqe_port,setup_slack_ns,0.327366
tqe_port,synth_cells,12866
tqe_port,timed_endpoints,21770
tqe_port,wire_length_um,137875
tqe_port_eco,bench_abort_race_accepted,9
tqe_port_eco,bench_abort_race_rejected,12
tqe_port_eco,bench_aborts_accepted,280
tqe_port_eco,bench_backlog_commits,11
tqe_port_eco,bench_commits,40
tqe_port_eco,bench_cycles,10617
tqe_port_eco,bench_dma_beats_per_100_cycles,86.1
tqe_port_eco,bench_dma_frames,128
tqe_port_eco,bench_latency_cycles,11
tqe_port_eco,bench_line_rate_pct,100
tqe_port_eco,bench_line_rate_pct_p0,100
tqe_port_eco,bench_line_rate_pct_p1,100
tqe_port_eco,bench_line_rate_pct_p2,100
tqe_port_eco,bench_line_rate_pct_p3,100
tqe_port_eco,bench_responses_extended,7
tqe_port_eco,bench_responses_short,33
tqe_port_eco,bench_rx_stall_cycles,0
tqe_port_eco,bench_window_end_ns,7097
tqe_port_eco,bench_window_start_ns,2609
tqe_port_eco,cell_area_um2,3146.83
tqe_port_eco,core_area_um2,5233.58
tqe_port_eco,die_area_um2,5578.02
tqe_port_eco,excepted_endpoints,1520
tqe_port_eco,exceptions,18
tqe_port_eco,hold_slack_ns,0.010988
tqe_port_eco,max_delays_ns,16.6665
tqe_port_eco,period_ns,1.111
tqe_port_eco,power_mw,2.02772
tqe_port_eco,setup_slack_ns,0.034771
tqe_port_eco,synth_cells,13567
tqe_port_eco,timed_endpoints,21846
tqe_port_eco,wire_length_um,145952
tqe_top,bench_abort_race_accepted,9
tqe_top,bench_abort_race_rejected,12
tqe_top,bench_aborts_accepted,280
tqe_top,bench_backlog_commits,11
tqe_top,bench_commits,1880
tqe_top,bench_cycles,30878
tqe_top,bench_dma_beats_per_100_cycles,86.1
tqe_top,bench_dma_frames,248
tqe_top,bench_last_place_fillers,9
tqe_top,bench_latency_cycles,11
tqe_top,bench_line_rate_pct,100
tqe_top,bench_line_rate_pct_commands,100
tqe_top,bench_line_rate_pct_mixed,100
tqe_top,bench_line_rate_pct_p0,100
tqe_top,bench_line_rate_pct_p1,100
tqe_top,bench_line_rate_pct_p2,100
tqe_top,bench_line_rate_pct_p3,100
tqe_top,bench_line_rate_pct_small_writes,100
tqe_top,bench_responses_extended,463
tqe_top,bench_responses_short,1417
tqe_top,bench_rx_stall_cycles,0
tqe_top,bench_rx_stall_cycles_commands,0
tqe_top,bench_rx_stall_cycles_mixed,0
tqe_top,bench_rx_stall_cycles_small_writes,0
tqe_top,bench_window_end_ns,7097
tqe_top,bench_window_start_ns,2609
tqe_top,cell_area_um2,11412.7
tqe_top,core_area_um2,59879.7
tqe_top,die_area_um2,60956.8
tqe_top,excepted_endpoints,368
tqe_top,exceptions,22
tqe_top,hold_slack_ns,0.004228
tqe_top,max_delays_ns,13.333
tqe_top,period_ns,1.111
tqe_top,power_mw,60.4384
tqe_top,setup_slack_ns,0.057732
tqe_top,synth_cells,46132
tqe_top,timed_endpoints,86374
tqe_top,wire_length_um,880583
tqe_top_eco,bench_abort_race_accepted,9
tqe_top_eco,bench_abort_race_rejected,12
tqe_top_eco,bench_aborts_accepted,280
tqe_top_eco,bench_backlog_commits,11
tqe_top_eco,bench_commits,40
tqe_top_eco,bench_cycles,10617
tqe_top_eco,bench_dma_beats_per_100_cycles,86.1
tqe_top_eco,bench_dma_frames,128
tqe_top_eco,bench_latency_cycles,11
tqe_top_eco,bench_line_rate_pct,100
tqe_top_eco,bench_line_rate_pct_p0,100
tqe_top_eco,bench_line_rate_pct_p1,100
tqe_top_eco,bench_line_rate_pct_p2,100
tqe_top_eco,bench_line_rate_pct_p3,100
tqe_top_eco,bench_responses_extended,7
tqe_top_eco,bench_responses_short,33
tqe_top_eco,bench_rx_stall_cycles,0
tqe_top_eco,bench_window_end_ns,7097
tqe_top_eco,bench_window_start_ns,2609
tqe_top_eco,cell_area_um2,10194.4
tqe_top_eco,core_area_um2,59879.7
tqe_top_eco,die_area_um2,60956.8
tqe_top_eco,excepted_endpoints,368
tqe_top_eco,exceptions,22
tqe_top_eco,hold_slack_ns,0.005206
tqe_top_eco,max_delays_ns,13.333
tqe_top_eco,period_ns,1.111
tqe_top_eco,power_mw,51.8347
tqe_top_eco,setup_slack_ns,0.014486
tqe_top_eco,synth_cells,39850
tqe_top_eco,timed_endpoints,77556
tqe_top_eco,wire_length_um,817961
