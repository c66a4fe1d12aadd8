# port environment
# timing views are written with lane_views set, because write_timing_model would count the driver into every arc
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

# pcs receive
set rx_inputs [get_ports {pcs_rx_block* pcs_rx_valid}]
set rx_outside [at_mean_arrival clk_rx]
set_input_delay {*}$rx_outside -max [expr {0.45 * $line_period}] $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs

# pcs transmit
# the budget counts from the transmit clock at the top's pin, so the lane's mux and tree come out of it,
# and so does the top's share: 300 ps for its transmit trunk to the lane's pin and its output buffer
set top_tx_tree 300
set tx_outputs [get_ports {pcs_tx_block* pcs_tx_valid}]
set tx_period [get_property [get_clocks $tx_clock] period]
set_output_delay -clock $tx_clock -max [expr {0.45 * $tx_period + $top_tx_tree}] $tx_outputs
set_output_delay -clock $tx_clock -min 0 $tx_outputs

# north ports to the top's buffers and registers
# they are internal to the block, so each side gets 500 ps of the core period from the mean arrival
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {egr_data* egr_ctrl* egr_valid egr_level* cfg_fill_low* cfg_fill_high*}]
set core_outputs [get_ports {ing_data* ing_ctrl* ing_errors* ing_valid egr_ready sts_*}]
set_input_delay {*}$core_outside -max 500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# scan ports
# chains are idle in functional modes and take the core budget, so receive and transmit chains
# reach these ports under the crossing bounds below
set_input_delay {*}$core_outside -max 500 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# asynchronous inputs
# resets are released through synchronizers and cfg_tx25 through the mux's own flops, so only the
# wire keeps a bound
set async_inputs [get_ports {rst_core_n rst_rx_n rst_tx_n cfg_tx25}]
set_max_delay -ignore_clock_latency 1000 -from $async_inputs
set_false_path -hold -from $async_inputs

# receive crossings
# fifo words are read only after the gray write pointer has passed two synchronizer stages, and the
# read pointer, the gray overflow count and the side resets cross the same way
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# transmit crossings
# fifo blocks are read only after the gray write pointer has passed two synchronizer stages, and the
# read pointer, the gray underrun count and the side resets cross the same way
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_core] -to [get_clocks $tx_clock]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $tx_clock]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks $tx_clock] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks $tx_clock] -to [get_clocks clk_core]
