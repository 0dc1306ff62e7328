name,figure,value
rast_lane-a,bench_cycles,1805
rast_lane-a,bench_tile_period_pct,100
rast_lane-a,cell_area_um2,8151.66
rast_lane-a,core_area_um2,15202.9
rast_lane-a,die_area_um2,15749.2
rast_lane-a,excepted_endpoints,0
rast_lane-a,exceptions,1
rast_lane-a,hold_slack_ns,0.00989
rast_lane-a,period_ns,0.7407
rast_lane-a,power_mw,64.8641
rast_lane-a,setup_slack_ns,0.015802
rast_lane-a,synth_cells,49014
rast_lane-a,timed_endpoints,41392
rast_lane-a,wire_length_um,274090
rast_lane-b,bench_cycles,1805
rast_lane-b,bench_tile_period_pct,100
rast_lane-b,cell_area_um2,8072.54
rast_lane-b,core_area_um2,14094.8
rast_lane-b,die_area_um2,14617.8
rast_lane-b,excepted_endpoints,0
rast_lane-b,exceptions,1
rast_lane-b,hold_slack_ns,0.009072
rast_lane-b,period_ns,0.7407
rast_lane-b,power_mw,65.0148
rast_lane-b,setup_slack_ns,0.014988
rast_lane-b,synth_cells,49014
rast_lane-b,timed_endpoints,41392
rast_lane-b,wire_length_um,267054
rast_lane_1500-a,bench_cycles,1805
rast_lane_1500-a,bench_tile_period_pct,100
rast_lane_1500-a,cell_area_um2,7820.01
rast_lane_1500-a,core_area_um2,15202.9
rast_lane_1500-a,die_area_um2,15749.2
rast_lane_1500-a,excepted_endpoints,0
rast_lane_1500-a,exceptions,1
rast_lane_1500-a,hold_slack_ns,0.006692
rast_lane_1500-a,period_ns,0.6666
rast_lane_1500-a,power_mw,70.138
rast_lane_1500-a,setup_slack_ns,0.015922
rast_lane_1500-a,synth_cells,48951
rast_lane_1500-a,timed_endpoints,39392
rast_lane_1500-a,wire_length_um,261145
rast_lane_1500-b,bench_cycles,1805
rast_lane_1500-b,bench_tile_period_pct,100
rast_lane_1500-b,cell_area_um2,7828.12
rast_lane_1500-b,core_area_um2,14094.8
rast_lane_1500-b,die_area_um2,14617.8
rast_lane_1500-b,excepted_endpoints,0
rast_lane_1500-b,exceptions,1
rast_lane_1500-b,hold_slack_ns,0.008303
rast_lane_1500-b,period_ns,0.6666
rast_lane_1500-b,power_mw,69.375
rast_lane_1500-b,setup_slack_ns,0.016761
rast_lane_1500-b,synth_cells,48951
rast_lane_1500-b,timed_endpoints,39392
rast_lane_1500-b,wire_length_um,255689
rast_lane_eco-a,bench_cycles,1805
rast_lane_eco-a,bench_tile_period_pct,100
rast_lane_eco-a,cell_area_um2,8186.04
rast_lane_eco-a,core_area_um2,15202.9
rast_lane_eco-a,die_area_um2,15749.2
rast_lane_eco-a,excepted_endpoints,0
rast_lane_eco-a,exceptions,1
rast_lane_eco-a,hold_slack_ns,0.009707
rast_lane_eco-a,period_ns,0.7407
rast_lane_eco-a,power_mw,64.8954
rast_lane_eco-a,setup_slack_ns,0.018353
rast_lane_eco-a,synth_cells,49150
rast_lane_eco-a,timed_endpoints,41392
rast_lane_eco-a,wire_length_um,277675
rast_lane_eco-b,bench_cycles,1805
rast_lane_eco-b,bench_tile_period_pct,100
rast_lane_eco-b,cell_area_um2,8107.35
rast_lane_eco-b,core_area_um2,14094.8
rast_lane_eco-b,die_area_um2,14617.8
rast_lane_eco-b,excepted_endpoints,0
rast_lane_eco-b,exceptions,1
rast_lane_eco-b,hold_slack_ns,0.008929
rast_lane_eco-b,period_ns,0.7407
rast_lane_eco-b,power_mw,65.0682
rast_lane_eco-b,setup_slack_ns,0.015139
rast_lane_eco-b,synth_cells,49150
rast_lane_eco-b,timed_endpoints,41392
rast_lane_eco-b,wire_length_um,270666
rast_lane_repair-a,bench_cycles,1817
rast_lane_repair-a,bench_tile_period_pct,100
rast_lane_repair-a,cell_area_um2,11790.3
rast_lane_repair-a,core_area_um2,22737.3
rast_lane_repair-a,die_area_um2,23402.6
rast_lane_repair-a,excepted_endpoints,0
rast_lane_repair-a,exceptions,1
rast_lane_repair-a,hold_slack_ns,0.004405
rast_lane_repair-a,period_ns,0.7407
rast_lane_repair-a,power_mw,114.456
rast_lane_repair-a,setup_slack_ns,0.010414
rast_lane_repair-a,synth_cells,76363
rast_lane_repair-a,timed_endpoints,56216
rast_lane_repair-a,wire_length_um,419645
rast_lane_repair-b,bench_cycles,1817
rast_lane_repair-b,bench_tile_period_pct,100
rast_lane_repair-b,cell_area_um2,11770.1
rast_lane_repair-b,core_area_um2,21085.7
rast_lane_repair-b,die_area_um2,21723
rast_lane_repair-b,excepted_endpoints,0
rast_lane_repair-b,exceptions,1
rast_lane_repair-b,hold_slack_ns,0.006613
rast_lane_repair-b,period_ns,0.7407
rast_lane_repair-b,power_mw,114.662
rast_lane_repair-b,setup_slack_ns,0.007105
rast_lane_repair-b,synth_cells,76363
rast_lane_repair-b,timed_endpoints,56216
rast_lane_repair-b,wire_length_um,414269
rast_lane_spare-a,bench_cycles,1805
rast_lane_spare-a,bench_tile_period_pct,100
rast_lane_spare-a,cell_area_um2,8248.74
rast_lane_spare-a,core_area_um2,15202.9
rast_lane_spare-a,die_area_um2,15749.2
rast_lane_spare-a,excepted_endpoints,0
rast_lane_spare-a,exceptions,1
rast_lane_spare-a,hold_slack_ns,0.009701
rast_lane_spare-a,period_ns,0.7407
rast_lane_spare-a,power_mw,64.9008
rast_lane_spare-a,setup_slack_ns,0.018356
rast_lane_spare-a,synth_cells,49150
rast_lane_spare-a,timed_endpoints,41392
rast_lane_spare-a,wire_length_um,278003
rast_lane_spare-b,bench_cycles,1805
rast_lane_spare-b,bench_tile_period_pct,100
rast_lane_spare-b,cell_area_um2,8170.05
rast_lane_spare-b,core_area_um2,14094.8
rast_lane_spare-b,die_area_um2,14617.8
rast_lane_spare-b,excepted_endpoints,0
rast_lane_spare-b,exceptions,1
rast_lane_spare-b,hold_slack_ns,0.008929
rast_lane_spare-b,period_ns,0.7407
rast_lane_spare-b,power_mw,65.0738
rast_lane_spare-b,setup_slack_ns,0.015137
rast_lane_spare-b,synth_cells,49150
rast_lane_spare-b,timed_endpoints,41392
rast_lane_spare-b,wire_length_um,271019
rast_top-a,bench_cycles,6942
rast_top-a,bench_steady_end_ns,2921.5
rast_top-a,bench_steady_start_ns,1406
rast_top-a,bench_tile_period_pct,100
rast_top-a,cell_area_um2,5775.81
rast_top-a,core_area_um2,120525
rast_top-a,die_area_um2,120525
rast_top-a,excepted_endpoints,884
rast_top-a,exceptions,21
rast_top-a,hold_slack_ns,0.001727
rast_top-a,max_delays_ns,10.7407
rast_top-a,period_ns,0.7407
rast_top-a,power_mw,418.937
rast_top-a,setup_slack_ns,0.027234
rast_top-a,synth_cells,21680
rast_top-a,timed_endpoints,41878
rast_top-a,wire_length_um,587541
rast_top-b,bench_cycles,6942
rast_top-b,bench_steady_end_ns,2921.5
rast_top-b,bench_steady_start_ns,1406
rast_top-b,bench_tile_period_pct,100
rast_top-b,cell_area_um2,5575.93
rast_top-b,core_area_um2,112052
rast_top-b,die_area_um2,112052
rast_top-b,excepted_endpoints,884
rast_top-b,exceptions,21
rast_top-b,hold_slack_ns,0.011333
rast_top-b,max_delays_ns,10.7407
rast_top-b,period_ns,0.7407
rast_top-b,power_mw,419.104
rast_top-b,setup_slack_ns,0.040839
rast_top-b,synth_cells,21680
rast_top-b,timed_endpoints,41878
rast_top-b,wire_length_um,556342
rast_top_1500-a,bench_cycles,14829
rast_top_1500-a,bench_steady_end_ns,2710.6
rast_top_1500-a,bench_steady_start_ns,1346.7
rast_top_1500-a,bench_tile_period_pct,100
rast_top_1500-a,cell_area_um2,5506.65
rast_top_1500-a,core_area_um2,120525
rast_top_1500-a,die_area_um2,120525
rast_top_1500-a,excepted_endpoints,890
rast_top_1500-a,exceptions,21
rast_top_1500-a,hold_slack_ns,0.010076
rast_top_1500-a,max_delays_ns,10.6666
rast_top_1500-a,period_ns,0.6666
rast_top_1500-a,power_mw,452.715
rast_top_1500-a,setup_slack_ns,0.002074
rast_top_1500-a,synth_cells,21736
rast_top_1500-a,timed_endpoints,41892
rast_top_1500-a,wire_length_um,591058
rast_top_1500-b,bench_cycles,14829
rast_top_1500-b,bench_steady_end_ns,2710.6
rast_top_1500-b,bench_steady_start_ns,1346.7
rast_top_1500-b,bench_tile_period_pct,100
rast_top_1500-b,cell_area_um2,5504.26
rast_top_1500-b,core_area_um2,112052
rast_top_1500-b,die_area_um2,112052
rast_top_1500-b,excepted_endpoints,890
rast_top_1500-b,exceptions,21
rast_top_1500-b,hold_slack_ns,0.007548
rast_top_1500-b,max_delays_ns,10.6666
rast_top_1500-b,period_ns,0.6666
rast_top_1500-b,power_mw,447.525
rast_top_1500-b,setup_slack_ns,0.005821
rast_top_1500-b,synth_cells,21736
rast_top_1500-b,timed_endpoints,41892
rast_top_1500-b,wire_length_um,557348
rast_top_eco-a,bench_cycles,14294
rast_top_eco-a,bench_steady_end_ns,2921.5
rast_top_eco-a,bench_steady_start_ns,1406
rast_top_eco-a,bench_tile_period_pct,100
rast_top_eco-a,cell_area_um2,5775.81
rast_top_eco-a,core_area_um2,120525
rast_top_eco-a,die_area_um2,120525
rast_top_eco-a,excepted_endpoints,884
rast_top_eco-a,exceptions,21
rast_top_eco-a,hold_slack_ns,0.001727
rast_top_eco-a,max_delays_ns,10.7407
rast_top_eco-a,period_ns,0.7407
rast_top_eco-a,power_mw,419.124
rast_top_eco-a,setup_slack_ns,0.027234
rast_top_eco-a,synth_cells,21680
rast_top_eco-a,timed_endpoints,41878
rast_top_eco-a,wire_length_um,587541
rast_top_eco-b,bench_cycles,14294
rast_top_eco-b,bench_steady_end_ns,2921.5
rast_top_eco-b,bench_steady_start_ns,1406
rast_top_eco-b,bench_tile_period_pct,100
rast_top_eco-b,cell_area_um2,5575.93
rast_top_eco-b,core_area_um2,112052
rast_top_eco-b,die_area_um2,112052
rast_top_eco-b,excepted_endpoints,884
rast_top_eco-b,exceptions,21
rast_top_eco-b,hold_slack_ns,0.011333
rast_top_eco-b,max_delays_ns,10.7407
rast_top_eco-b,period_ns,0.7407
rast_top_eco-b,power_mw,419.424
rast_top_eco-b,setup_slack_ns,0.040839
rast_top_eco-b,synth_cells,21680
rast_top_eco-b,timed_endpoints,41878
rast_top_eco-b,wire_length_um,556342
rast_top_metal-a,bench_cycles,14294
rast_top_metal-a,bench_steady_end_ns,2921.5
rast_top_metal-a,bench_steady_start_ns,1406
rast_top_metal-a,bench_tile_period_pct,100
rast_top_metal-a,cell_area_um2,5823.46
rast_top_metal-a,core_area_um2,120525
rast_top_metal-a,die_area_um2,120525
rast_top_metal-a,excepted_endpoints,884
rast_top_metal-a,exceptions,21
rast_top_metal-a,hold_slack_ns,0.001729
rast_top_metal-a,max_delays_ns,10.7407
rast_top_metal-a,period_ns,0.7407
rast_top_metal-a,power_mw,419.162
rast_top_metal-a,setup_slack_ns,0.027234
rast_top_metal-a,synth_cells,21686
rast_top_metal-a,timed_endpoints,41880
rast_top_metal-a,wire_length_um,588196
rast_top_metal-b,bench_cycles,14294
rast_top_metal-b,bench_steady_end_ns,2921.5
rast_top_metal-b,bench_steady_start_ns,1406
rast_top_metal-b,bench_tile_period_pct,100
rast_top_metal-b,cell_area_um2,5623.58
rast_top_metal-b,core_area_um2,112052
rast_top_metal-b,die_area_um2,112052
rast_top_metal-b,excepted_endpoints,884
rast_top_metal-b,exceptions,21
rast_top_metal-b,hold_slack_ns,0.011334
rast_top_metal-b,max_delays_ns,10.7407
rast_top_metal-b,period_ns,0.7407
rast_top_metal-b,power_mw,419.462
rast_top_metal-b,setup_slack_ns,0.04078
rast_top_metal-b,synth_cells,21686
rast_top_metal-b,timed_endpoints,41880
rast_top_metal-b,wire_length_um,556794
rast_top_repair-a,bench_cycles,14348
rast_top_repair-a,bench_steady_end_ns,2930.4
rast_top_repair-a,bench_steady_start_ns,1414.9
rast_top_repair-a,bench_tile_period_pct,100
rast_top_repair-a,cell_area_um2,5741.62
rast_top_repair-a,core_area_um2,172460
rast_top_repair-a,die_area_um2,172460
rast_top_repair-a,excepted_endpoints,882
rast_top_repair-a,exceptions,21
rast_top_repair-a,hold_slack_ns,0.008666
rast_top_repair-a,max_delays_ns,10.7407
rast_top_repair-a,period_ns,0.7407
rast_top_repair-a,power_mw,718.078
rast_top_repair-a,setup_slack_ns,0.01463
rast_top_repair-a,synth_cells,21985
rast_top_repair-a,timed_endpoints,42068
rast_top_repair-a,wire_length_um,695196
rast_top_repair-b,bench_cycles,14348
rast_top_repair-b,bench_steady_end_ns,2930.4
rast_top_repair-b,bench_steady_start_ns,1414.9
rast_top_repair-b,bench_tile_period_pct,100
rast_top_repair-b,cell_area_um2,5829.27
rast_top_repair-b,core_area_um2,160360
rast_top_repair-b,die_area_um2,160360
rast_top_repair-b,excepted_endpoints,882
rast_top_repair-b,exceptions,21
rast_top_repair-b,hold_slack_ns,0.01086
rast_top_repair-b,max_delays_ns,10.7407
rast_top_repair-b,period_ns,0.7407
rast_top_repair-b,power_mw,719.009
rast_top_repair-b,setup_slack_ns,0.00575
rast_top_repair-b,synth_cells,21985
rast_top_repair-b,timed_endpoints,42068
rast_top_repair-b,wire_length_um,661130
rast_top_respin-a,bench_cycles,14294
rast_top_respin-a,bench_steady_end_ns,2921.5
rast_top_respin-a,bench_steady_start_ns,1406
rast_top_respin-a,bench_tile_period_pct,100
rast_top_respin-a,cell_area_um2,5868.16
rast_top_respin-a,core_area_um2,120525
rast_top_respin-a,die_area_um2,120525
rast_top_respin-a,excepted_endpoints,890
rast_top_respin-a,exceptions,21
rast_top_respin-a,hold_slack_ns,0.002756
rast_top_respin-a,max_delays_ns,10.7407
rast_top_respin-a,period_ns,0.7407
rast_top_respin-a,power_mw,419.272
rast_top_respin-a,setup_slack_ns,0.016286
rast_top_respin-a,synth_cells,21708
rast_top_respin-a,timed_endpoints,41892
rast_top_respin-a,wire_length_um,601310
rast_top_respin-b,bench_cycles,14294
rast_top_respin-b,bench_steady_end_ns,2921.5
rast_top_respin-b,bench_steady_start_ns,1406
rast_top_respin-b,bench_tile_period_pct,100
rast_top_respin-b,cell_area_um2,5730.38
rast_top_respin-b,core_area_um2,112052
rast_top_respin-b,die_area_um2,112052
rast_top_respin-b,excepted_endpoints,890
rast_top_respin-b,exceptions,21
rast_top_respin-b,hold_slack_ns,0.00872
rast_top_respin-b,max_delays_ns,10.7407
rast_top_respin-b,period_ns,0.7407
rast_top_respin-b,power_mw,421.437
rast_top_respin-b,setup_slack_ns,0.014034
rast_top_respin-b,synth_cells,21708
rast_top_respin-b,timed_endpoints,41892
rast_top_respin-b,wire_length_um,565747
rast_top_spare-a,bench_cycles,14294
rast_top_spare-a,bench_steady_end_ns,2921.5
rast_top_spare-a,bench_steady_start_ns,1406
rast_top_spare-a,bench_tile_period_pct,100
rast_top_spare-a,cell_area_um2,5823.46
rast_top_spare-a,core_area_um2,120525
rast_top_spare-a,die_area_um2,120525
rast_top_spare-a,excepted_endpoints,884
rast_top_spare-a,exceptions,21
rast_top_spare-a,hold_slack_ns,0.001729
rast_top_spare-a,max_delays_ns,10.7407
rast_top_spare-a,period_ns,0.7407
rast_top_spare-a,power_mw,419.161
rast_top_spare-a,setup_slack_ns,0.027234
rast_top_spare-a,synth_cells,21680
rast_top_spare-a,timed_endpoints,41878
rast_top_spare-a,wire_length_um,587815
rast_top_spare-b,bench_cycles,14294
rast_top_spare-b,bench_steady_end_ns,2921.5
rast_top_spare-b,bench_steady_start_ns,1406
rast_top_spare-b,bench_tile_period_pct,100
rast_top_spare-b,cell_area_um2,5623.58
rast_top_spare-b,core_area_um2,112052
rast_top_spare-b,die_area_um2,112052
rast_top_spare-b,excepted_endpoints,884
rast_top_spare-b,exceptions,21
rast_top_spare-b,hold_slack_ns,0.011334
rast_top_spare-b,max_delays_ns,10.7407
rast_top_spare-b,period_ns,0.7407
rast_top_spare-b,power_mw,419.462
rast_top_spare-b,setup_slack_ns,0.040194
rast_top_spare-b,synth_cells,21680
rast_top_spare-b,timed_endpoints,41878
rast_top_spare-b,wire_length_um,556556
