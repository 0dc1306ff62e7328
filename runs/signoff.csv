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
rast_lane-b,cell_area_um2,8097.11
rast_lane-b,core_area_um2,14094.8
rast_lane-b,die_area_um2,14617.8
rast_lane-b,excepted_endpoints,0
rast_lane-b,exceptions,1
rast_lane-b,hold_slack_ns,0.008678
rast_lane-b,period_ns,0.7407
rast_lane-b,power_mw,64.8798
rast_lane-b,setup_slack_ns,0.018657
rast_lane-b,synth_cells,49014
rast_lane-b,timed_endpoints,41392
rast_lane-b,wire_length_um,267945
