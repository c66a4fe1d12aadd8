set line_period 1280
set tx_clock clk_tx50

source [file join [file dirname [info script]] functional.sdc]
