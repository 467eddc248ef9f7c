name,figure,value
mwi,bench_cycles,21619
mwi,bench_pairs_per_kcycle,4000
mwi,cell_area_um2,1.83357e+06
mwi,core_area_um2,3.51558e+06
mwi,die_area_um2,3.58145e+06
mwi,die_aspect,2.00018
mwi,excepted_endpoints,15536
mwi,exceptions,15
mwi,hold_slack_ns,0.080105
mwi,max_delays_ns,6.25
mwi,period_ns,6.25
mwi,power_mw,115.743
mwi,setup_slack_ns,0.493908
mwi,synth_cells,84386
mwi,timed_endpoints,97495
mwi,wire_length_um,6.25842e+06
