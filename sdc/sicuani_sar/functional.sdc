set lanes {0 1 2 3 4 5 6 7}

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]

# clk_ctl
create_clock -name clk_ctl -period 4000 [get_ports clk_ctl]
set_clock_uncertainty -setup 120 [get_clocks clk_ctl]

# receive clocks
foreach lane $lanes {
  create_clock -name clk_rx$lane -period $line_period [get_ports clk_rx$lane]
  set_clock_uncertainty -setup [expr {0.03 * $line_period}] [get_clocks clk_rx$lane]
}

# transmit clocks, related 2:1
create_clock -name clk_tx50 -period 1280 [get_ports clk_tx50]
create_clock -name clk_tx25 -period 2560 [get_ports clk_tx25]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tx50]
set_clock_uncertainty -setup 76.8 [get_clocks clk_tx25]

set_clock_uncertainty -hold 8 [all_clocks]

# the flow sources the constraints again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan is off in both functional modes, so the test clock muxes pass the functional clocks
set_case_analysis 0 [get_ports test_mode]
# scan is off in both functional modes
set_case_analysis 0 [get_ports scan_en]
# the chains are idle in both functional modes and the tester holds their inputs low
set_case_analysis 0 [get_ports scan_in*]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram views exist at one corner only, so they get 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {fakeram7_64x256 fakeram7_128x64 fakeram_256x64}]

set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# pcs receive
foreach lane $lanes {
  set outside [at_mean_arrival clk_rx$lane]
  set_input_delay {*}$outside -max [expr {0.45 * $line_period}] [get_ports "pcs_rx${lane}_*"]
  set_input_delay {*}$outside -min 0 [get_ports "pcs_rx${lane}_*"]
}

# pcs transmit
set_output_delay -clock $tx_clock -max [expr {0.45 * $line_period}] [get_ports pcs_tx*]
set_output_delay -clock $tx_clock -min 0 [get_ports pcs_tx*]

# fabric ports
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 [get_ports fab_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports fab_* -filter "direction == input"]
set_output_delay {*}$outside -max 400 [get_ports fab_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports fab_* -filter "direction == output"]

# chain outputs
# the chains are idle in both functional modes, and their ends are held to the core budget like the
# fabric outputs, so that every output has a delay
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# chains of the receive and transmit domains end in the lanes and shift only in scan_shift, where every
# flop runs on clk_scan, so their ends are not timed against clk_core here
set_false_path -from [get_clocks {clk_rx* clk_tx50 clk_tx25}] -to [get_ports scan_out*]

# ahb-lite
set outside [at_mean_arrival clk_ctl]
set_input_delay {*}$outside -max 2000 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$outside -max 2000 [get_ports ahb_* -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports ahb_* -filter "direction == output"]

# resets
# resets are asserted asynchronously and released through two-flop synchronizers, so only
# their spread to the synchronizers is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_*]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports rst_*]

# lane core reset
# every lane synchronizes rst_core_n again in its core, receive and transmit domains, so the
# pin is an asynchronous input of the lane and only the reset's spread to it is bounded
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_lane*/rst_core_n]
# an asynchronous input of the lane has no hold relation to its clocks
set_false_path -hold -through [get_pins u_lane*/rst_core_n]

# transmit clock select
# TX25 leaves a clk_ctl register and every lane's clock mux synchronizes it on both
# of its sides, so only its spread to the lanes is bounded
set_max_delay 1000 -ignore_clock_latency -through [get_pins u_lane*/cfg_tx25]
# a synchronized select has no hold relation to the transmit clocks
set_false_path -hold -through [get_pins u_lane*/cfg_tx25]

# control crossings
# clk_ctl and clk_core meet only in the register and counter handshakes of sar_ctl, whose
# request and acknowledge pass two-flop synchronizers. The bound keeps the data that a
# handshake holds inside one clk_core cycle
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_ctl] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ctl]
# a handshake crossing has no hold relation
set_false_path -hold -from [get_clocks clk_ctl] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ctl]
