name,figure,value
beamlet_group,bench_line_cycles,4102
beamlet_group,bench_update_cycles,81
beamlet_group,cell_area_um2,9553.09
beamlet_group,core_area_um2,24989
beamlet_group,die_area_um2,25719.1
beamlet_group,excepted_endpoints,0
beamlet_group,exceptions,3
beamlet_group,hold_slack_ns,-0.084755
beamlet_group,period_ns,1
beamlet_group,power_mw,57.1722
beamlet_group,setup_slack_ns,-0.019896
beamlet_group,synth_cells,54533
beamlet_group,timed_endpoints,79476
beamlet_group,wire_length_um,321313
