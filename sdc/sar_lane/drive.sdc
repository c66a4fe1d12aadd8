set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
