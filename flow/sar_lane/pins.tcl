source flow/common/open.tcl
set settings [open_stage $env(LANE_BUILD)/2_1_floorplan.odb $env(LANE_CONFIG)]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set middle [expr {$width / 2}]
set layer [dict get $settings PIN_LAYER]

# port names of the patterns, buses in bit order
proc ordered_ports {args} {
  set names {}
  foreach pattern $args {
    set found [lmap port [get_ports $pattern] {get_full_name $port}]
    if {![llength $found]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# north edge
# the receive words leave west of the middle towards the ingress buffer, and the transmit words
# arrive east of it from the egress buffer, with the transmit clocks between them at the middle
set ingress [ordered_ports ing_data* ing_ctrl* ing_errors* ing_valid sts_rx_overflow]
set egress [ordered_ports sts_idle_insert sts_idle_delete sts_tx_underrun cfg_tx25 cfg_fill_low* cfg_fill_high* \
                          egr_ready egr_valid egr_level* egr_ctrl* egr_data*]
set_io_pin_constraint -pin_names $ingress -region top:2-[expr {$middle - 1.5}] -group -order
set_io_pin_constraint -pin_names $egress -region top:[expr {$middle + 1.5}]-[expr {$width - 2}] -group -order

# transmit clocks
# the top's trunk ends at the middle of the north edge with equal branches, so both pins sit there side by side
place_pin -pin_name clk_tx50 -layer $layer -location [list [expr {$middle - 0.48}] $height] -pin_size {0.024 0.288} -force_to_die_boundary
place_pin -pin_name clk_tx25 -layer $layer -location [list [expr {$middle + 0.48}] $height] -pin_size {0.024 0.288} -force_to_die_boundary

# south edge
# receive blocks come in west of the middle and transmit blocks leave east of it, under their paths
# through the lane, with the core clock, reset and scan ports between them
set receive [ordered_ports rst_rx_n pcs_rx_valid pcs_rx_block*]
set transmit [ordered_ports pcs_tx_valid pcs_tx_block* rst_tx_n]
set test {}
foreach scan_in [ordered_ports scan_in*] scan_out [ordered_ports scan_out*] {
  lappend test $scan_in $scan_out
}
set quarter [expr {$width / 4}]
set_io_pin_constraint -pin_names $receive -region bottom:2-[expr {$middle - 8}] -group -order
set_io_pin_constraint -pin_names [concat test_mode scan_en [lrange $test 0 23]] \
  -region bottom:[expr {$middle - 7}]-[expr {$middle - 1}] -group -order
set_io_pin_constraint -pin_names [concat [lrange $test 24 end] rst_core_n] \
  -region bottom:[expr {$middle + 1}]-[expr {$middle + 7}] -group -order
set_io_pin_constraint -pin_names $transmit -region bottom:[expr {$middle + 8}]-[expr {$width - 2}] -group -order

# receive and core clocks, at the middle of the registers they serve
place_pin -pin_name clk_rx -layer $layer -location [list $quarter 0] -pin_size {0.024 0.288} -force_to_die_boundary
place_pin -pin_name clk_core -layer $layer -location [list $middle 0] -pin_size {0.024 0.288} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers $layer -corner_avoidance 2 -min_distance 0.096

write_db $env(LANE_BUILD)/2_2_pins.odb
