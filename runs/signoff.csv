name,figure,value
beamlet_group,bench_line_cycles,4102
beamlet_group,bench_update_cycles,81
beamlet_group,cell_area_um2,9523.07
beamlet_group,core_area_um2,24989
beamlet_group,die_area_um2,25719.1
beamlet_group,excepted_endpoints,16
beamlet_group,exceptions,5
beamlet_group,hold_slack_ns,0.008774
beamlet_group,max_delays_ns,5
beamlet_group,period_ns,1
beamlet_group,power_mw,57.193
beamlet_group,setup_slack_ns,0.011069
beamlet_group,synth_cells,54533
beamlet_group,timed_endpoints,79476
beamlet_group,wire_length_um,310272
drift_compensator,bench_row_cycles,2063
drift_compensator,cell_area_um2,4789.6
drift_compensator,core_area_um2,173136
drift_compensator,die_area_um2,176773
drift_compensator,excepted_endpoints,254
drift_compensator,exceptions,15
drift_compensator,hold_slack_ns,0.009733
drift_compensator,max_delays_ns,1
drift_compensator,multicycles,3
drift_compensator,period_ns,1
drift_compensator,power_mw,283.772
drift_compensator,setup_slack_ns,0.029249
drift_compensator,synth_cells,23373
drift_compensator,timed_endpoints,43397
drift_compensator,wire_length_um,449252
