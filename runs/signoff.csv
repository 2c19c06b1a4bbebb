name,figure,value
road_engine,bench_occupancy_cycles,64
road_engine,cell_area_um2,284765
road_engine,core_area_um2,582713
road_engine,die_area_um2,596030
road_engine,excepted_endpoints,0
road_engine,exceptions,4
road_engine,hold_slack_ns,0.096435
road_engine,period_ns,7.3
road_engine,power_mw,3.19226
road_engine,setup_slack_ns,1.30545
road_engine,synth_cells,10492
road_engine,timed_endpoints,18644
road_engine,wire_length_um,748254
road_engine_160,bench_occupancy_cycles,64
road_engine_160,cell_area_um2,284765
road_engine_160,core_area_um2,582713
road_engine_160,die_area_um2,596030
road_engine_160,excepted_endpoints,0
road_engine_160,exceptions,4
road_engine_160,hold_slack_ns,0.096435
road_engine_160,period_ns,6.25
road_engine_160,power_mw,3.72796
road_engine_160,setup_slack_ns,0.255453
road_engine_160,synth_cells,10492
road_engine_160,timed_endpoints,18644
road_engine_160,wire_length_um,748254
roif_top,bench_fresh_interval_cycles,48.15
roif_top,bench_roi_interval_cycles,16.21
roif_top,cell_area_um2,438274
roif_top,core_area_um2,4.17922e+06
roif_top,die_area_um2,4.21413e+06
roif_top,excepted_endpoints,348
roif_top,exceptions,12
roif_top,hold_slack_ns,0.034031
roif_top,max_delays_ns,7.3
roif_top,period_ns,7.3
roif_top,power_mw,21.4033
roif_top,setup_slack_ns,1.23674
roif_top,synth_cells,13422
roif_top,timed_endpoints,20636
roif_top,wire_length_um,2.61204e+06
roif_top_160,bench_fresh_interval_cycles,48.18
roif_top_160,bench_roi_interval_cycles,16.21
roif_top_160,cell_area_um2,438274
roif_top_160,core_area_um2,4.17922e+06
roif_top_160,die_area_um2,4.21413e+06
roif_top_160,excepted_endpoints,348
roif_top_160,exceptions,12
roif_top_160,hold_slack_ns,0.034031
roif_top_160,max_delays_ns,6.25
roif_top_160,period_ns,6.25
roif_top_160,power_mw,24.5575
roif_top_160,setup_slack_ns,0.186735
roif_top_160,synth_cells,13422
roif_top_160,timed_endpoints,20636
roif_top_160,wire_length_um,2.61204e+06
roif_top_160_eco2,bench_fresh_interval_cycles,48.18
roif_top_160_eco2,bench_roi_interval_cycles,16.21
roif_top_160_eco2,cell_area_um2,434217
roif_top_160_eco2,core_area_um2,4.17922e+06
roif_top_160_eco2,die_area_um2,4.21413e+06
roif_top_160_eco2,excepted_endpoints,348
roif_top_160_eco2,exceptions,12
roif_top_160_eco2,hold_slack_ns,0.070194
roif_top_160_eco2,max_delays_ns,6.25
roif_top_160_eco2,period_ns,6.25
roif_top_160_eco2,power_mw,24.4981
roif_top_160_eco2,setup_slack_ns,0.160709
roif_top_160_eco2,synth_cells,13426
roif_top_160_eco2,timed_endpoints,20636
roif_top_160_eco2,wire_length_um,2.47514e+06
roif_top_eco2,bench_fresh_interval_cycles,48.15
roif_top_eco2,bench_roi_interval_cycles,16.21
roif_top_eco2,cell_area_um2,434217
roif_top_eco2,core_area_um2,4.17922e+06
roif_top_eco2,die_area_um2,4.21413e+06
roif_top_eco2,excepted_endpoints,348
roif_top_eco2,exceptions,12
roif_top_eco2,hold_slack_ns,0.070194
roif_top_eco2,max_delays_ns,7.3
roif_top_eco2,period_ns,7.3
roif_top_eco2,power_mw,21.3518
roif_top_eco2,setup_slack_ns,1.21071
roif_top_eco2,synth_cells,13426
roif_top_eco2,timed_endpoints,20636
roif_top_eco2,wire_length_um,2.47514e+06
