create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_rx -period $line_period [get_ports clk_rx]
set_clock_uncertainty -setup [expr {0.03 * $line_period}] [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_rx]

# transmit pll clocks, related 2:1 with rising edges aligned, so paths between them are timed
create_clock -name clk_tx50 -period 1280 [get_ports clk_tx50]
create_clock -name clk_tx25 -period 2560 [get_ports clk_tx25]
set_clock_uncertainty -setup 38.4 [get_clocks clk_tx50]
set_clock_uncertainty -setup 76.8 [get_clocks clk_tx25]
set_clock_uncertainty -hold 8 [get_clocks {clk_tx50 clk_tx25}]

# the flow sources the constraints again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
