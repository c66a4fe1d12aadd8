source flow/common/open.tcl
set mode $env(LANE_MODE)
set settings [open_stage $env(LANE_BUILD)/3_3_place_dp.odb $env(LANE_CONFIG) sdc/sar_lane/$mode.sdc]
set block [ord::get_db_block]
set_routing_layers -signal [dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER] \
  -clock M4-[dict get $settings MAX_ROUTING_LAYER]
estimate_parasitics -placement

# worst slack and tns per capture clock, at each corner
foreach corner {slow fast} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach side {max min} {
      set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30]
      if {![llength $paths]} continue
      set worst [get_property [lindex $paths 0] slack]
      set tns 0.0
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
          set tns [expr {$tns + $slack}]
        }
      }
      puts [format "lane %-10s %-5s %-9s %-4s worst %8.1f ps  tns %9.1f ps  endpoints %d" \
        $mode $corner $clock [expr {$side eq "max" ? "setup" : "hold"}] $worst $tns [llength $paths]]
    }
  }
}

# size
set cells 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "lane %-10s cells %d (taps aside), SLVT %d (%.1f%%), utilization %.1f%%" \
  $mode $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {100.0 * $area / $core_area}]]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
