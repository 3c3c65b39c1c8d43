name,figure,value
ornel_lane,bench_hit_latency_cycles,20
ornel_lane,bench_mean_subsamples,7.001
ornel_lane,bench_output_mpix_s,76.19
ornel_lane,bench_raster_beats_per_pixel_1_to_1,0.751
ornel_lane,bench_raster_beats_per_pixel_1_to_1_latency_16,0.75
ornel_lane,bench_raster_beats_per_pixel_2_6_to_1,3.401
ornel_lane,bench_raster_mpix_s_1_to_1,88.58
ornel_lane,bench_raster_mpix_s_1_to_1_latency_16,76.3
ornel_lane,bench_raster_port_limit_mpix_s_1_to_1,177.7
ornel_lane,bench_raster_port_limit_mpix_s_2_6_to_1,39.2
ornel_lane,cell_area_um2,401017
ornel_lane,core_area_um2,1.17503e+06
ornel_lane,die_area_um2,1.19972e+06
ornel_lane,excepted_endpoints,0
ornel_lane,exceptions,6
ornel_lane,hold_slack_ns,0.050789
ornel_lane,period_ns,7.5
ornel_lane,power_mw,34.3082
ornel_lane,setup_slack_ns,0.639262
ornel_lane,synth_cells,18159
ornel_lane,timed_endpoints,38216
ornel_lane,wire_length_um,1.29272e+06
ornel_pf,bench_hit_latency_cycles,20
ornel_pf,bench_mean_subsamples,7.001
ornel_pf,bench_output_mpix_s,76.19
ornel_pf,bench_raster_beats_per_pixel_1_to_1,0.751
ornel_pf,bench_raster_beats_per_pixel_1_to_1_latency_16,0.75
ornel_pf,bench_raster_beats_per_pixel_2_6_to_1,3.401
ornel_pf,bench_raster_mpix_s_1_to_1,88.58
ornel_pf,bench_raster_mpix_s_1_to_1_latency_16,76.3
ornel_pf,bench_raster_port_limit_mpix_s_1_to_1,177.7
ornel_pf,bench_raster_port_limit_mpix_s_2_6_to_1,39.2
ornel_pf,bench_underrun_clear_read_cycles,5
ornel_pf,cell_area_um2,354387
ornel_pf,core_area_um2,6.44576e+06
ornel_pf,die_area_um2,6.77349e+06
ornel_pf,excepted_endpoints,3036
ornel_pf,exceptions,30
ornel_pf,hold_slack_ns,0.056427
ornel_pf,max_delays_ns,17.5
ornel_pf,period_ns,7.5
ornel_pf,power_mw,157.819
ornel_pf,setup_slack_ns,0.424116
ornel_pf,synth_cells,13476
ornel_pf,timed_endpoints,34603
ornel_pf,wire_length_um,2.41121e+06
ornel_pf_eco,bench_hit_latency_cycles,20
ornel_pf_eco,bench_mean_subsamples,7.001
ornel_pf_eco,bench_output_mpix_s,76.19
ornel_pf_eco,bench_raster_beats_per_pixel_1_to_1,0.751
ornel_pf_eco,bench_raster_beats_per_pixel_1_to_1_latency_16,0.75
ornel_pf_eco,bench_raster_beats_per_pixel_2_6_to_1,3.401
ornel_pf_eco,bench_raster_mpix_s_1_to_1,88.58
ornel_pf_eco,bench_raster_mpix_s_1_to_1_latency_16,76.3
ornel_pf_eco,bench_raster_port_limit_mpix_s_1_to_1,177.7
ornel_pf_eco,bench_raster_port_limit_mpix_s_2_6_to_1,39.2
ornel_pf_eco,bench_underrun_clear_read_cycles,5
ornel_pf_eco,cell_area_um2,358819
ornel_pf_eco,core_area_um2,6.44576e+06
ornel_pf_eco,die_area_um2,6.77349e+06
ornel_pf_eco,excepted_endpoints,3208
ornel_pf_eco,exceptions,30
ornel_pf_eco,hold_slack_ns,0.061478
ornel_pf_eco,max_delays_ns,17.5
ornel_pf_eco,period_ns,7.5
ornel_pf_eco,power_mw,158.801
ornel_pf_eco,setup_slack_ns,0.408584
ornel_pf_eco,synth_cells,13478
ornel_pf_eco,timed_endpoints,34583
ornel_pf_eco,wire_length_um,2.38666e+06
