name,figure,value
cluster,bench_well_cycles,26299
cluster,cell_area_um2,3586.88
cluster,core_area_um2,126520
cluster,die_area_um2,126900
cluster,excepted_endpoints,8
cluster,exceptions,10
cluster,hold_slack_ns,0.002269
cluster,max_delays_ns,13.528
cluster,period_ns,1.176
cluster,power_mw,177.098
cluster,setup_slack_ns,-0.091596
cluster,synth_cells,18256
cluster,timed_endpoints,18064
cluster,wire_length_um,295270
engine,bench_well_cycles,33370
engine,cell_area_um2,6471.48
engine,core_area_um2,14199.8
engine,die_area_um2,14300
engine,excepted_endpoints,0
engine,exceptions,2
engine,hold_slack_ns,0.004675
engine,period_ns,1.176
engine,power_mw,21.1694
engine,setup_slack_ns,0.008088
engine,synth_cells,38957
engine,timed_endpoints,27160
engine,wire_length_um,221066
