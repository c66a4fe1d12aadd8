# Clock wire estimate trial on top-route-30's routed database, func_50G at SS: the launch and
# capture clock network delays and the slack at four of the worst extracted endpoints, with the
# extracted SPEF of make sicuani_sar-correlation and then with the placement estimate under
# set_wire_rc -clock -layer M4, M5, M6 and M7 in turn. Each line: slack, launch, capture (ps).
# Run from the project's root with SAR_BUILD=build/sicuani_sar and
# SAR_LANE_LIB=build/sar_lane/sar_lane_func_50G_SS.lib, after make sicuani_sar-correlation.
# A one-off diagnosis: no make target or check runs it.
source [file join [file dirname [info script]] ../flow/sicuani_sar/setup.tcl]
read_db $build/5_3_detail_route_repair.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/func_50G.sdc
source $platform/setRC.tcl
proc path_figures {pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -digits 1
  set text [sta::redirect_string_end]
  set clocks [lmap {line delay} [regexp -all -inline -line {^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text] {set delay}]
  regexp -line {^\s+(-?[\d.]+)\s+slack} $text -> slack
  return [list $slack {*}$clocks]
}
set eps {u_ingress.u_far_route.far[185]$_DFF_P_/D u_ingress.g_port[0].u_port.fab_data[25]$_DFF_P_/D u_ingress.u_far_route.far[244]$_DFF_P_/D u_ingress.g_port[0].u_port.fab_data[104]$_DFF_P_/D}
read_spef $build/correlation/5_3_detail_route_repair.spef
foreach e $eps { puts "extracted $e [path_figures [get_pins $e]]" }
foreach layer {M4 M5 M6 M7} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $layer
  estimate_parasitics -placement
  puts "estimate clock $layer: setup [expr {[sta::worst_slack_cmd max]*1e12}]"
  foreach e $eps { puts "estimate $layer $e [path_figures [get_pins $e]]" }
}
