set line_period 2560
set tx_clock clk_tx25

source [file join [file dirname [info script]] functional.sdc]
