name,figure,value
road_engine,bench_fresh_interval_cycles,48.15
road_engine,bench_roi_interval_cycles,16.21
road_engine,cell_area_um2,273541
road_engine,core_area_um2,582713
road_engine,die_area_um2,596030
road_engine,excepted_endpoints,0
road_engine,exceptions,4
road_engine,hold_slack_ns,0.099893
road_engine,period_ns,7.3
road_engine,power_mw,5.81362
road_engine,setup_slack_ns,0.876583
road_engine,synth_cells,10242
road_engine,timed_endpoints,18296
road_engine,wire_length_um,738864
roif_top,bench_fresh_interval_cycles,48.15
roif_top,bench_roi_interval_cycles,16.21
roif_top,cell_area_um2,445370
roif_top,core_area_um2,4.17922e+06
roif_top,die_area_um2,4.21413e+06
roif_top,excepted_endpoints,348
roif_top,exceptions,12
roif_top,hold_slack_ns,0.113796
roif_top,max_delays_ns,7.3
roif_top,period_ns,7.3
roif_top,power_mw,40.8361
roif_top,setup_slack_ns,0.712888
roif_top,synth_cells,12869
roif_top,timed_endpoints,20392
roif_top,wire_length_um,2.53935e+06
