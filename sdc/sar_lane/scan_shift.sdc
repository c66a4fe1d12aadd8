# the top's test muxes put clk_scan on every lane clock pin
# A timing view is written with one clock a pin, all four in phase: with one clock on four pins,
# write_timing_model relates every arc to all four pins, so the top timed the lane's outputs from
# the transmit pins' shallower test tree too. The lane's own sign-off keeps the single clock.
if {[info exists ::lane_views]} {
  foreach pin {clk_core clk_rx clk_tx50 clk_tx25} {
    create_clock -name clk_scan_$pin -period 10000 [get_ports $pin]
  }
  set scan_clocks [get_clocks clk_scan_*]
} else {
  create_clock -name clk_scan -period 10000 [get_ports {clk_core clk_rx clk_tx50 clk_tx25}]
  set scan_clocks [get_clocks clk_scan]
}
set_clock_uncertainty -setup 300 $scan_clocks
set_clock_uncertainty -hold 8 $scan_clocks
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode with every synchronized reset released
set_case_analysis 1 [get_ports test_mode]
# flops take SI on every clk_scan edge
set_case_analysis 1 [get_ports scan_en]

# test_mode forces the select to the clk_tx50 side ahead of the mux synchronizers, so that gate's enable holds 1
set_case_analysis 1 [get_pins u_tx_clock_mux.u_gate_tx50/B]
# and the clk_tx25 gate's enable holds 0 once shifting starts
set_case_analysis 0 [get_pins u_tx_clock_mux.u_gate_tx25/B]

# port environment
if {![info exists ::lane_views]} {
  source sdc/sar_lane/drive.sdc
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# shift and capture ports, 40% of the scan period each way
if {[info exists ::lane_views]} {
  # the view's arcs start and end at the clock pins, so the ports take the core pin's clock
  set scan_outside [list -clock clk_scan_clk_core]
} else {
  set scan_outside [at_mean_arrival clk_scan]
}
set scan_inputs [get_ports {pcs_rx_block* pcs_rx_valid egr_data* egr_ctrl* egr_valid egr_level* cfg_fill_low* cfg_fill_high* scan_in*}]
set scan_outputs [all_outputs]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# asynchronous inputs
# resets and cfg_tx25 stay asynchronous to clk_scan, and test_mode already holds every synchronized reset released
set async_inputs [get_ports {rst_core_n rst_rx_n rst_tx_n cfg_tx25}]
set_max_delay -ignore_clock_latency 1000 -from $async_inputs
set_false_path -hold -from $async_inputs
