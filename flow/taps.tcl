set previous 2_3_pins
source flow/open.tcl

# Rows are cut back by the halo around each macro, which keeps the SRAM pins reachable.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 2_4_taps
