name,figure,value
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
