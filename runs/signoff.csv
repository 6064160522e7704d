name,figure,value
beamlet_group,bench_line_cycles,4102
beamlet_group,bench_update_cycles,81
beamlet_group,cell_area_um2,10359.2
beamlet_group,core_area_um2,24989
beamlet_group,die_area_um2,25719.1
beamlet_group,excepted_endpoints,16
beamlet_group,exceptions,5
beamlet_group,hold_slack_ns,0.008964
beamlet_group,max_delays_ns,5
beamlet_group,period_ns,1
beamlet_group,power_mw,59.7018
beamlet_group,setup_slack_ns,0.021058
beamlet_group,synth_cells,60599
beamlet_group,timed_endpoints,85836
beamlet_group,wire_length_um,333528
drift_compensator,bench_row_cycles,2063
drift_compensator,cell_area_um2,4858.04
drift_compensator,core_area_um2,173136
drift_compensator,die_area_um2,176773
drift_compensator,excepted_endpoints,254
drift_compensator,exceptions,15
drift_compensator,hold_slack_ns,0.005749
drift_compensator,max_delays_ns,1
drift_compensator,multicycles,3
drift_compensator,period_ns,1
drift_compensator,power_mw,294.026
drift_compensator,setup_slack_ns,0.01868
drift_compensator,synth_cells,24264
drift_compensator,timed_endpoints,43841
drift_compensator,wire_length_um,446298
