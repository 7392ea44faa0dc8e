# Well taps
source flow/common.tcl
load_stage 2_4_power

tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $keepout -halo_width_y $keepout \
    -row_min_width $tap_distance
global_connect
save_stage 2_5_taps
