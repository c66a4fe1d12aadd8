source flow/common/open.tcl
set settings [open_stage $env(LANE_BUILD)/3_2_scan_stitch.odb $env(LANE_CONFIG) sdc/sar_lane/func_50G.sdc]

set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
  -clock M4-[dict get $settings MAX_ROUTING_LAYER]
estimate_parasitics -placement

# scan_en, the chains and the ports need buffers before timing repair
repair_design
repair_timing -setup -setup_margin 10 -max_utilization 75
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $env(LANE_BUILD)/3_3_place_dp.odb
