source flow/common/open.tcl

set corner $env(LANE_CORNER)
set mode $env(LANE_MODE)
set settings [read_config $env(LANE_CONFIG)]
suppress_message STA 1212
read_db $env(LANE_BUILD)/final.odb
foreach lib [asap7_libraries $corner [dict get $settings ASAP7_USE_VT]] {
  read_liberty $lib
}
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

set ::lane_views 1
set ::clock_tree_built 1
read_sdc sdc/sar_lane/$mode.sdc
read_spef $env(LANE_BUILD)/final.spef

write_sdc -no_timestamp $env(HANDOFF_WORK)/sar_lane_${mode}_$corner.sdc
set env(HANDOFF_FIGURES) $env(HANDOFF_WORK)/sar_lane_${mode}_$corner.figures
source scripts/handoff_port_timing.tcl
