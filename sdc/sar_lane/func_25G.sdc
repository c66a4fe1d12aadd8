set line_period 2560
source sdc/sar_lane/clocks.sdc

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# LANE_CTRL.TX25 is 1 at 25G, so the clk_tx25 gate's synchronized enable holds 1 and the clk_tx50 gate's holds 0
set_case_analysis 0 [get_pins u_tx_clock_mux.u_gate50/B]
set_case_analysis 1 [get_pins u_tx_clock_mux.u_gate25/B]

set tx_clock clk_tx25
source sdc/sar_lane/functional.sdc
