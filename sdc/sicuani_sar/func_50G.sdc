set line_period 1280
set tx_clock clk_tx50
set idle_tx_clock clk_tx25

source [file join [file dirname [info script]] functional.sdc]
