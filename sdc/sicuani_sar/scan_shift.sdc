# clk_scan
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# the flow sources the constraints again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# shift steers clk_scan through every test clock mux and holds each lane's transmit mux
# on its clk_tx50 side
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram views exist at one corner only, so they get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}]

set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# every data port against the shift clock
set outside [at_mean_arrival clk_scan]
set inputs [get_ports {scan_in* pcs_rx* fab_* ahb_*} -filter "direction == input"]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan flop data pins
# the synthesized netlist has no scan flops yet, and flat the query reaches the lanes' flops too.
# it stays after the port delays, because ahead of them it made the flat scan_shift session five times slower
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *] \
  -filter "lib_pin_name == D"]
if {[llength $scan_data_pins]} {
  # scan_en holds every SE pin at 1 (make scan-enable-proof), so a scan flop loads SI and never samples D
  # while shifting. the SDFH view keeps a hold arc on D beside its arcs conditioned on !SE, and case
  # analysis leaves that arc timed. paths from the input ports keep the check, because a clocked port
  # must keep a hold check in every mode
  set_false_path -hold -from [all_registers] -to $scan_data_pins
}

# resets
# resets are asynchronous and the synchronizers hold their outputs high under test_mode,
# so only the spread to the synchronizer flops is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_*]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports rst_*]
