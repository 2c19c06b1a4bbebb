name,figure,value
road_engine,bench_occupancy_cycles,64
road_engine,cell_area_um2,271340
road_engine,core_area_um2,582713
road_engine,die_area_um2,596030
road_engine,excepted_endpoints,0
road_engine,exceptions,4
road_engine,hold_slack_ns,0.106413
road_engine,period_ns,7.3
road_engine,power_mw,3.07066
road_engine,setup_slack_ns,0.547911
road_engine,synth_cells,10271
road_engine,timed_endpoints,18322
road_engine,wire_length_um,724470
roif_top,bench_fresh_interval_cycles,48.15
roif_top,bench_roi_interval_cycles,16.21
roif_top,cell_area_um2,412569
roif_top,core_area_um2,4.17922e+06
roif_top,die_area_um2,4.21413e+06
roif_top,excepted_endpoints,348
roif_top,exceptions,12
roif_top,hold_slack_ns,0.075278
roif_top,max_delays_ns,7.3
roif_top,period_ns,7.3
roif_top,power_mw,20.6624
roif_top,setup_slack_ns,0.535785
roif_top,synth_cells,13316
roif_top,timed_endpoints,20514
roif_top,wire_length_um,2.50464e+06
roif_top_eco,bench_fresh_interval_cycles,48.15
roif_top_eco,bench_roi_interval_cycles,16.21
roif_top_eco,cell_area_um2,414959
roif_top_eco,core_area_um2,4.17922e+06
roif_top_eco,die_area_um2,4.21413e+06
roif_top_eco,excepted_endpoints,348
roif_top_eco,exceptions,12
roif_top_eco,hold_slack_ns,0.075294
roif_top_eco,max_delays_ns,7.3
roif_top_eco,period_ns,7.3
roif_top_eco,power_mw,20.671
roif_top_eco,setup_slack_ns,0.535851
roif_top_eco,synth_cells,13419
roif_top_eco,timed_endpoints,20630
roif_top_eco,wire_length_um,2.51779e+06
