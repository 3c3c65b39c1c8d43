name,figure,value
ornel_lane,bench_hit_latency_cycles,19
ornel_lane,bench_mean_subsamples,7.001
ornel_lane,bench_output_mpix_s,76.18
ornel_lane,bench_raster_beats_per_pixel_1_to_1,2.373
ornel_lane,bench_raster_beats_per_pixel_2_6_to_1,9.138
ornel_lane,bench_raster_port_limit_mpix_s_1_to_1,56.2
ornel_lane,bench_raster_port_limit_mpix_s_2_6_to_1,14.6
ornel_lane,cell_area_um2,422518
ornel_lane,core_area_um2,1.21608e+06
ornel_lane,die_area_um2,1.24112e+06
ornel_lane,excepted_endpoints,0
ornel_lane,exceptions,6
ornel_lane,hold_slack_ns,0.052933
ornel_lane,period_ns,7.5
ornel_lane,power_mw,41.2315
ornel_lane,setup_slack_ns,0.984684
ornel_lane,synth_cells,21085
ornel_lane,timed_endpoints,36900
ornel_lane,wire_length_um,1.31274e+06
ornel_pf,bench_hit_latency_cycles,19
ornel_pf,bench_mean_subsamples,7.001
ornel_pf,bench_output_mpix_s,76.18
ornel_pf,bench_raster_beats_per_pixel_1_to_1,2.373
ornel_pf,bench_raster_beats_per_pixel_2_6_to_1,9.138
ornel_pf,bench_raster_port_limit_mpix_s_1_to_1,56.2
ornel_pf,bench_raster_port_limit_mpix_s_2_6_to_1,14.6
ornel_pf,cell_area_um2,326427
ornel_pf,core_area_um2,6.62459e+06
ornel_pf,die_area_um2,6.95574e+06
ornel_pf,excepted_endpoints,3180
ornel_pf,exceptions,28
ornel_pf,hold_slack_ns,0.089108
ornel_pf,max_delays_ns,17.5
ornel_pf,period_ns,7.5
ornel_pf,power_mw,184.889
ornel_pf,setup_slack_ns,0.387205
ornel_pf,synth_cells,11132
ornel_pf,timed_endpoints,33297
ornel_pf,wire_length_um,2.31682e+06
