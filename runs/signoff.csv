name,figure,value
ornel_lane,bench_hit_latency_cycles,19
ornel_lane,bench_mean_subsamples,7.001
ornel_lane,bench_output_mpix_s,76.19
ornel_lane,bench_raster_beats_per_pixel_1_to_1,0.751
ornel_lane,bench_raster_beats_per_pixel_1_to_1_latency_16,0.75
ornel_lane,bench_raster_beats_per_pixel_2_6_to_1,3.401
ornel_lane,bench_raster_mpix_s_1_to_1,88.94
ornel_lane,bench_raster_mpix_s_1_to_1_latency_16,77.37
ornel_lane,bench_raster_port_limit_mpix_s_1_to_1,177.7
ornel_lane,bench_raster_port_limit_mpix_s_2_6_to_1,39.2
ornel_lane,cell_area_um2,461161
ornel_lane,core_area_um2,1.29671e+06
ornel_lane,die_area_um2,1.32243e+06
ornel_lane,excepted_endpoints,0
ornel_lane,exceptions,6
ornel_lane,hold_slack_ns,0.058353
ornel_lane,period_ns,7.5
ornel_lane,power_mw,41.8305
ornel_lane,setup_slack_ns,0.853202
ornel_lane,synth_cells,22155
ornel_lane,timed_endpoints,42124
ornel_lane,wire_length_um,1.46284e+06
ornel_pf,bench_hit_latency_cycles,19
ornel_pf,bench_mean_subsamples,7.001
ornel_pf,bench_output_mpix_s,76.19
ornel_pf,bench_raster_beats_per_pixel_1_to_1,0.751
ornel_pf,bench_raster_beats_per_pixel_1_to_1_latency_16,0.75
ornel_pf,bench_raster_beats_per_pixel_2_6_to_1,3.401
ornel_pf,bench_raster_mpix_s_1_to_1,88.94
ornel_pf,bench_raster_mpix_s_1_to_1_latency_16,77.37
ornel_pf,bench_raster_port_limit_mpix_s_1_to_1,177.7
ornel_pf,bench_raster_port_limit_mpix_s_2_6_to_1,39.2
ornel_pf,cell_area_um2,370216
ornel_pf,core_area_um2,6.97586e+06
ornel_pf,die_area_um2,7.31372e+06
ornel_pf,excepted_endpoints,3242
ornel_pf,exceptions,28
ornel_pf,hold_slack_ns,0.103389
ornel_pf,max_delays_ns,17.5
ornel_pf,period_ns,7.5
ornel_pf,power_mw,189.158
ornel_pf,setup_slack_ns,0.411196
ornel_pf,synth_cells,13583
ornel_pf,timed_endpoints,35514
ornel_pf,wire_length_um,2.57284e+06
