name,figure,value
cluster,bench_well_cycles,26299
cluster,cell_area_um2,3946.95
cluster,core_area_um2,130987
cluster,die_area_um2,131376
cluster,excepted_endpoints,8
cluster,exceptions,10
cluster,hold_slack_ns,0.013116
cluster,max_delays_ns,13.528
cluster,period_ns,1.176
cluster,power_mw,179.872
cluster,setup_slack_ns,0.009596
cluster,synth_cells,19228
cluster,timed_endpoints,18680
cluster,wire_length_um,309642
cluster_stepping,bench_well_cycles,26299
cluster_stepping,cell_area_um2,3947.62
cluster_stepping,core_area_um2,130987
cluster_stepping,die_area_um2,131376
cluster_stepping,excepted_endpoints,8
cluster_stepping,exceptions,10
cluster_stepping,hold_slack_ns,0.00812
cluster_stepping,max_delays_ns,13.528
cluster_stepping,period_ns,1.176
cluster_stepping,power_mw,179.871
cluster_stepping,setup_slack_ns,0.019702
cluster_stepping,synth_cells,19228
cluster_stepping,timed_endpoints,18680
cluster_stepping,wire_length_um,309623
engine,bench_well_cycles,33309
engine,cell_area_um2,8308.63
engine,core_area_um2,14731.6
engine,die_area_um2,14838.7
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.010603
engine,period_ns,1.176
engine,power_mw,24.309
engine,setup_slack_ns,0.002018
engine,synth_cells,50246
engine,timed_endpoints,33100
engine,wire_length_um,266881
engine_stepping,bench_well_cycles,33309
engine_stepping,cell_area_um2,8308.63
engine_stepping,core_area_um2,14731.6
engine_stepping,die_area_um2,14838.7
engine_stepping,excepted_endpoints,0
engine_stepping,exceptions,2
engine_stepping,hold_slack_ns,0.005603
engine_stepping,period_ns,1.176
engine_stepping,power_mw,24.309
engine_stepping,setup_slack_ns,0.002018
engine_stepping,synth_cells,50246
engine_stepping,timed_endpoints,33100
engine_stepping,wire_length_um,266881
