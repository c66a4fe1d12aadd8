# Global route trial on the top's tree and shift hold database with the flow's layers and
# adjustments and only three rip-up iterations, which writes its congestion report in about ten
# minutes where the flow's route can take an hour to give up. top-route-31 used it to find the
# overflowing cells behind a route that did not converge; bucket_congestion.py sums the report by
# 25 um square and by net.
# Run from the project's root with SAR_BUILD=build/sicuani_sar, SAR_LANE_LEF=build/sar_lane/sar_lane.lef
# and SAR_LANE_LIB=build/sar_lane/sar_lane_func_50G_SS.lib; the report goes to
# $SAR_BUILD/trial/congestion.rpt. A one-off diagnosis: no make target or check runs it.
set both_corners 1
source [file join [file dirname [info script]] ../flow/sicuani_sar/setup.tcl]
read_db $build/4_2_scan_hold.odb
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05
file mkdir $build/trial
global_route -resistance_aware -congestion_iterations 3 -allow_congestion -congestion_report_file $build/trial/congestion.rpt -verbose
