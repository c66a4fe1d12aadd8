source flow/common/open.tcl
set settings [open_stage $env(LANE_BUILD)/4_2_scan_hold.odb $env(LANE_CONFIG) sdc/sar_lane/func_50G.sdc]
set ::clock_tree_built 1
read_sdc sdc/sar_lane/func_50G.sdc

# scan_en is left free in the flow, so that it gets a buffer tree and the shift paths get hold repair;
# the sign-off modes hold it by case analysis
unset_case_analysis [get_ports scan_en]

set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer [dict get $settings ROUTING_LAYER_ADJUSTMENT]
set_wire_rc -clock -layer M5

global_route -congestion_iterations 100 -congestion_report_file $env(LANE_BUILD)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# repair against routed parasitics, rerouting only what moves
global_route -start_incremental
# This is the lane's last slew repair, on global route parasitics. On the routed and extracted lane of
# top-route-19, sign-off found 27 to 36 pins of one 81-load buffer net at 0.330 to 0.349 ns against
# 0.32 ns, so repair aims 15% below the limit.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -max_utilization 75
repair_timing -hold -hold_margin [dict get $settings HOLD_MARGIN] -max_utilization 75
detailed_placement
global_route -end_incremental -congestion_report_file $env(LANE_BUILD)/5_1_congestion_repair.rpt

global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_guides $env(LANE_BUILD)/5_1_global_route.guide
write_db $env(LANE_BUILD)/5_1_global_route.odb
