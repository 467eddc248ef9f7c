name,figure,value
mwi,bench_cycles,21619
mwi,bench_pairs_per_kcycle,4000
mwi,cell_area_um2,1.84693e+06
mwi,core_area_um2,3.51558e+06
mwi,die_area_um2,3.58145e+06
mwi,die_aspect,2.00018
mwi,excepted_endpoints,15536
mwi,exceptions,15
mwi,hold_slack_ns,0.073608
mwi,max_delays_ns,6.25
mwi,period_ns,6.25
mwi,power_mw,114.323
mwi,setup_slack_ns,0.333735
mwi,synth_cells,84386
mwi,timed_endpoints,97488
mwi,wire_length_um,6.23485e+06
mwi_180,bench_cycles,21640
mwi_180,bench_pairs_per_kcycle,4000
mwi_180,cell_area_um2,1.85334e+06
mwi_180,core_area_um2,3.51558e+06
mwi_180,die_area_um2,3.58145e+06
mwi_180,die_aspect,2.00018
mwi_180,excepted_endpoints,15564
mwi_180,exceptions,15
mwi_180,hold_slack_ns,0.059778
mwi_180,max_delays_ns,5.555
mwi_180,period_ns,5.555
mwi_180,power_mw,127.95
mwi_180,setup_slack_ns,0.127547
mwi_180,synth_cells,85480
mwi_180,timed_endpoints,97607
mwi_180,wire_length_um,6.19564e+06
mwi_180_eco,bench_cycles,21640
mwi_180_eco,bench_pairs_per_kcycle,4000
mwi_180_eco,cell_area_um2,1.85334e+06
mwi_180_eco,core_area_um2,3.51558e+06
mwi_180_eco,die_area_um2,3.58145e+06
mwi_180_eco,die_aspect,2.00018
mwi_180_eco,excepted_endpoints,15566
mwi_180_eco,exceptions,15
mwi_180_eco,hold_slack_ns,0.059793
mwi_180_eco,max_delays_ns,5.555
mwi_180_eco,period_ns,5.555
mwi_180_eco,power_mw,127.962
mwi_180_eco,setup_slack_ns,0.057646
mwi_180_eco,synth_cells,85493
mwi_180_eco,timed_endpoints,97614
mwi_180_eco,wire_length_um,6.19971e+06
mwi_compact,bench_cycles,21619
mwi_compact,bench_pairs_per_kcycle,4000
mwi_compact,cell_area_um2,1.8462e+06
mwi_compact,core_area_um2,3.16009e+06
mwi_compact,die_area_um2,3.22255e+06
mwi_compact,die_aspect,1.99773
mwi_compact,excepted_endpoints,15550
mwi_compact,exceptions,15
mwi_compact,hold_slack_ns,0.069424
mwi_compact,max_delays_ns,6.25
mwi_compact,period_ns,6.25
mwi_compact,power_mw,114.039
mwi_compact,setup_slack_ns,0.313204
mwi_compact,synth_cells,84386
mwi_compact,timed_endpoints,97495
mwi_compact,wire_length_um,6.04078e+06
mwi_compact_eco,bench_cycles,21619
mwi_compact_eco,bench_pairs_per_kcycle,4000
mwi_compact_eco,cell_area_um2,1.8462e+06
mwi_compact_eco,core_area_um2,3.16009e+06
mwi_compact_eco,die_area_um2,3.22255e+06
mwi_compact_eco,die_aspect,1.99773
mwi_compact_eco,excepted_endpoints,15552
mwi_compact_eco,exceptions,15
mwi_compact_eco,hold_slack_ns,0.069429
mwi_compact_eco,max_delays_ns,6.25
mwi_compact_eco,period_ns,6.25
mwi_compact_eco,power_mw,114.049
mwi_compact_eco,setup_slack_ns,0.313204
mwi_compact_eco,synth_cells,84348
mwi_compact_eco,timed_endpoints,97502
mwi_compact_eco,wire_length_um,6.04468e+06
mwi_eco,bench_cycles,21619
mwi_eco,bench_pairs_per_kcycle,4000
mwi_eco,cell_area_um2,1.84693e+06
mwi_eco,core_area_um2,3.51558e+06
mwi_eco,die_area_um2,3.58145e+06
mwi_eco,die_aspect,2.00018
mwi_eco,excepted_endpoints,15538
mwi_eco,exceptions,15
mwi_eco,hold_slack_ns,0.073624
mwi_eco,max_delays_ns,6.25
mwi_eco,period_ns,6.25
mwi_eco,power_mw,114.331
mwi_eco,setup_slack_ns,0.11703
mwi_eco,synth_cells,84348
mwi_eco,timed_endpoints,97492
mwi_eco,wire_length_um,6.23816e+06
mwi_wide,bench_cycles,21619
mwi_wide,bench_pairs_per_kcycle,4000
mwi_wide,cell_area_um2,1.88288e+06
mwi_wide,core_area_um2,3.9916e+06
mwi_wide,die_area_um2,4.06176e+06
mwi_wide,die_aspect,2.00008
mwi_wide,excepted_endpoints,15930
mwi_wide,exceptions,15
mwi_wide,hold_slack_ns,0.061042
mwi_wide,max_delays_ns,6.25
mwi_wide,period_ns,6.25
mwi_wide,power_mw,121.112
mwi_wide,setup_slack_ns,0.087525
mwi_wide,synth_cells,86691
mwi_wide,timed_endpoints,98945
mwi_wide,wire_length_um,6.27226e+06
mwi_wide_eco,bench_cycles,21619
mwi_wide_eco,bench_pairs_per_kcycle,4000
mwi_wide_eco,cell_area_um2,1.88288e+06
mwi_wide_eco,core_area_um2,3.9916e+06
mwi_wide_eco,die_area_um2,4.06176e+06
mwi_wide_eco,die_aspect,2.00008
mwi_wide_eco,excepted_endpoints,15932
mwi_wide_eco,exceptions,15
mwi_wide_eco,hold_slack_ns,0.060695
mwi_wide_eco,max_delays_ns,6.25
mwi_wide_eco,period_ns,6.25
mwi_wide_eco,power_mw,121.123
mwi_wide_eco,setup_slack_ns,0.087525
mwi_wide_eco,synth_cells,86667
mwi_wide_eco,timed_endpoints,98952
mwi_wide_eco,wire_length_um,6.27652e+06
