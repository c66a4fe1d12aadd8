source [file join [file dirname [info script]] setup.tcl]
read_db $build/2_3_pins.odb

# the halo in y is only four rows, so the strip under the lane row keeps rows for the pcs
# port buffers
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 \
  -halo_width_y 1.08

write_db $build/2_4_taps.odb
