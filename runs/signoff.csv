name,figure,value
mwi,bench_cycles,21619
mwi,bench_pairs_per_kcycle,4000
mwi,cell_area_um2,1.90412e+06
mwi,core_area_um2,3.51558e+06
mwi,die_area_um2,3.58145e+06
mwi,die_aspect,2.00018
mwi,excepted_endpoints,15592
mwi,exceptions,15
mwi,hold_slack_ns,0.090639
mwi,max_delays_ns,6.25
mwi,period_ns,6.25
mwi,power_mw,122.839
mwi,setup_slack_ns,0.478838
mwi,synth_cells,85382
mwi,timed_endpoints,97646
mwi,wire_length_um,6.26749e+06
