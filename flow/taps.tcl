source [file dirname [info script]]/common.tcl

load_stage 3_pins

# taps and end caps; rows stop one halo short of every macro, which keeps cells out of it
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source_hook taps

save_stage 4_taps
