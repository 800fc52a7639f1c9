name,figure,value
nakhodka_drm,bench_block_latency_cycles,34
nakhodka_drm,bench_lanes,8
nakhodka_drm,bench_re_per_kcycle,1996
nakhodka_drm,bench_re_per_kcycle_b2b_blocks,1726
nakhodka_drm,bench_re_per_kcycle_onesub_16qam,1862
nakhodka_drm,bench_re_per_kcycle_onesub_qpsk,2000
nakhodka_drm,bench_traffic_end_ns,188606
nakhodka_drm,bench_traffic_start_ns,1118.8
nakhodka_drm,block_latency_margin,-17
nakhodka_drm,cell_area_um2,456504
nakhodka_drm,core_area_um2,5.58278e+06
nakhodka_drm,die_area_um2,5.68976e+06
nakhodka_drm,excepted_endpoints,3682
nakhodka_drm,exceptions,18
nakhodka_drm,hold_slack_ns,0.088082
nakhodka_drm,max_delays_ns,52.5
nakhodka_drm,multicycles,7
nakhodka_drm,outline_aspect,1.98781
nakhodka_drm,period_ns,12.5
nakhodka_drm,power_mw,104.716
nakhodka_drm,setup_slack_ns,0.031285
nakhodka_drm,synth_cells,39213
nakhodka_drm,throughput_margin,6
nakhodka_drm,timed_endpoints,35857
nakhodka_drm,wire_length_um,2.36035e+06
