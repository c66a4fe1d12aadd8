# exceptions inside each lane, for flat timing of the top with its eight lanes
# the lane's own constraints hold them at its ports; flat, each lane instance gets them again

set lanes {0 1 2 3 4 5 6 7}
set tx_clock [dict get {func_50G clk_tx50 func_25G clk_tx25 scan_shift ""} $::env(CHECK_MODE)]
set mode_select [expr {$tx_clock eq "" ? "clk_tx50" : $tx_clock}]

foreach lane $lanes {
  # transmit clock mux
  # every lane's mux selects the mode's transmit clock, and test_mode forces the clk_tx50 side in shift
  set_case_analysis [expr {$mode_select eq "clk_tx50"}] [get_pins u_lane$lane/u_tx_clock_mux.u_gate_tx50/B]
  # the other gate's enable holds the opposite value
  set_case_analysis [expr {$mode_select eq "clk_tx25"}] [get_pins u_lane$lane/u_tx_clock_mux.u_gate_tx25/B]
}

if {$tx_clock ne ""} {
  foreach lane $lanes {
    # receive crossings
    # fifo words are read only after the gray write pointer has passed two synchronizer stages, and the
    # read pointer, the gray overflow count and the side resets cross the same way
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_rx$lane] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_rx$lane] -to [get_clocks clk_core]
    set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_rx$lane]
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx$lane]
  }

  # transmit crossings
  # fifo blocks are read only after the gray write pointer has passed two synchronizer stages, and the
  # read pointer, the gray underrun count and the side resets cross the same way
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks $tx_clock]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $tx_clock]
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks $tx_clock] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks $tx_clock] -to [get_clocks clk_core]
}
