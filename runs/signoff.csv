name,figure,value
vdp_partition,bench_emission_frozen_bound_ns,21866
vdp_partition,bench_emission_frozen_ns,5968
vdp_partition,bench_fifo_overflows,0
vdp_partition,bench_records_checked,1280
vdp_partition,bench_records_lost,0
vdp_partition,bench_records_repeated,0
vdp_partition,bench_records_wrong,0
vdp_partition,bench_refresh_cycles,2048
vdp_partition,bench_stop_acknowledge_cycles,6
vdp_partition,bench_stop_longest_ns,900
vdp_partition,bench_stop_running_cycles,5
vdp_partition,bench_stop_window_cycles,37159
vdp_partition,bench_stops_at_longest,10
vdp_partition,bench_stops_clk_bf,60
vdp_partition,bench_stops_clk_dsp,60
vdp_partition,cell_area_um2,541219
vdp_partition,core_area_um2,1.71615e+06
vdp_partition,die_area_um2,1.72546e+06
vdp_partition,excepted_endpoints,0
vdp_partition,exceptions,5
vdp_partition,hold_slack_ns,0.073251
vdp_partition,period_ns,8.333
vdp_partition,power_mw,31.5987
vdp_partition,setup_slack_ns,0.379235
vdp_partition,synth_cells,29377
vdp_partition,timed_endpoints,24308
vdp_partition,wire_length_um,1.67345e+06
vdp_top,bench_edge_acknowledge_cycles,74
vdp_top,bench_edge_drops_at_duty,0
vdp_top,bench_edge_drops_below,9
vdp_top,bench_edge_frozen_ns,21862
vdp_top,bench_edge_overflows_back_to_back,0
vdp_top,bench_edge_overflows_past,1
vdp_top,bench_edge_overflows_single,0
vdp_top,bench_edge_past_ns,1050
vdp_top,bench_edge_ready_high_at_duty,27
vdp_top,bench_edge_ready_high_below,26
vdp_top,bench_edge_ready_window,42
vdp_top,bench_edge_records_checked,391
vdp_top,bench_edge_records_lost,0
vdp_top,bench_edge_records_repeated,0
vdp_top,bench_edge_records_wrong,0
vdp_top,bench_edge_running_cycles,5
vdp_top,bench_edge_stops_at_longest,23
vdp_top,bench_emission_frozen_bound_ns,21866
vdp_top,bench_emission_frozen_ns,5968
vdp_top,bench_fifo_overflows,0
vdp_top,bench_records_checked,1280
vdp_top,bench_records_lost,0
vdp_top,bench_records_repeated,0
vdp_top,bench_records_wrong,0
vdp_top,bench_refresh_cycles,2048
vdp_top,bench_stop_acknowledge_cycles,6
vdp_top,bench_stop_longest_ns,900
vdp_top,bench_stop_running_cycles,5
vdp_top,bench_stop_window_cycles,37159
vdp_top,bench_stops_at_longest,10
vdp_top,bench_stops_clk_bf,60
vdp_top,bench_stops_clk_dsp,60
vdp_top,cell_area_um2,950288
vdp_top,core_area_um2,1.55484e+06
vdp_top,die_area_um2,8.6355e+06
vdp_top,excepted_endpoints,486
vdp_top,exceptions,20
vdp_top,hold_slack_ns,0.031856
vdp_top,max_delays_ns,8
vdp_top,period_ns,8.333
vdp_top,power_mw,152.477
vdp_top,setup_slack_ns,0.62262
vdp_top,synth_cells,31993
vdp_top,timed_endpoints,42852
vdp_top,wire_length_um,3.50754e+06
