set line_period 2560
source sdc/sar_lane/clocks.sdc

# functional mode, scan logic idle
set_case_analysis 0 [get_ports test_mode]
# chains hold their data in functional modes
set_case_analysis 0 [get_ports scan_en]

# LANE_CTRL.TX25 is 1 at 25G, so the clk_tx50 gate's synchronized enable holds 0
set_case_analysis 0 [get_pins u_tx_clock_mux.u_gate_tx50/B]
# and the clk_tx25 gate's enable holds 1
set_case_analysis 1 [get_pins u_tx_clock_mux.u_gate_tx25/B]

set tx_clock clk_tx25
source sdc/sar_lane/functional.sdc
