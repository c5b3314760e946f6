name,figure,value
psv_top,bench_cycles,32705
psv_top,bench_lanes,16
psv_top,bench_voxels_per_cycle,0.9393
psv_top,cell_area_um2,6362.78
psv_top,core_area_um2,342038
psv_top,die_area_um2,353982
psv_top,excepted_endpoints,348
psv_top,exceptions,14
psv_top,hold_slack_ns,0.007691
psv_top,max_delays_ns,11.111
psv_top,period_ns,1.111
psv_top,power_mw,337.426
psv_top,setup_slack_ns,0.017647
psv_top,synth_cells,22375
psv_top,timed_endpoints,31760
psv_top,voxels_per_cycle_at_16_lanes,0.9393
psv_top,wire_length_um,1.44077e+06
psv_warp,bench_cycles,32705
psv_warp,bench_lanes,16
psv_warp,bench_voxels_per_cycle,0.9393
psv_warp,cell_area_um2,4905.3
psv_warp,core_area_um2,31173.7
psv_warp,die_area_um2,32269.6
psv_warp,excepted_endpoints,0
psv_warp,exceptions,2
psv_warp,hold_slack_ns,0.007724
psv_warp,period_ns,1.111
psv_warp,power_mw,38.5996
psv_warp,setup_slack_ns,0.056909
psv_warp,synth_cells,25443
psv_warp,timed_endpoints,27206
psv_warp,wire_length_um,306183
