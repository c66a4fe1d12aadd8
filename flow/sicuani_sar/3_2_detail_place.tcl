source [file join [file dirname [info script]] setup.tcl]
read_db $build/3_1_global_place.odb
read_sdc $sdc_dir/drive.sdc
read_sdc $sdc_dir/func_50G.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# port buffers, then slew, capacitance and long wires
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, ideal clocks
repair_timing -setup -setup_margin 0 -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $build/3_2_detail_place.odb
