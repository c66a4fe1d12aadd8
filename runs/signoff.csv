name,figure,value
sar_lane,bench_cell_latency_cycles,9
sar_lane,bench_lane_gbps,51.5625
sar_lane,cell_area_um2,3755.22
sar_lane,core_area_um2,5762
sar_lane,die_area_um2,6094.66
sar_lane,excepted_endpoints,1636
sar_lane,exceptions,24
sar_lane,hold_slack_ns,0.001265
sar_lane,max_delays_ns,1
sar_lane,period_ns,1
sar_lane,power_mw,11.8282
sar_lane,setup_slack_ns,0.007722
sar_lane,synth_cells,24918
sar_lane,timed_endpoints,30160
sar_lane,wire_length_um,115103
sicuani_sar,bench_cell_latency_cycles,9
sicuani_sar,bench_lane_gbps,51.5625
sicuani_sar,cell_area_um2,13122.9
sicuani_sar,core_area_um2,214739
sicuani_sar,die_area_um2,216924
sicuani_sar,excepted_endpoints,14611
sicuani_sar,exceptions,19
sicuani_sar,hold_slack_ns,0.00843
sicuani_sar,max_delays_ns,1
sicuani_sar,period_ns,1
sicuani_sar,power_mw,228.137
sicuani_sar,setup_slack_ns,0.003864
sicuani_sar,synth_cells,66154
sicuani_sar,timed_endpoints,104556
sicuani_sar,wire_length_um,1.70789e+06
