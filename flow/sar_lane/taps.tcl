source flow/common/open.tcl
set settings [read_config $env(LANE_CONFIG)]
read_db $env(LANE_BUILD)/2_3_scan_swap.odb

tapcell -distance [dict get $settings TAP_DISTANCE] \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_db $env(LANE_BUILD)/2_4_taps.odb
