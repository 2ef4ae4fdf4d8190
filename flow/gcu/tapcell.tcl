# Taps and end caps
# Channels between partitions are about 11 um wide, so rows down to 4 um keep their taps and end caps.
set halo $::env(GCU_MACRO_HALO_UM)
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo \
    -halo_width_y $halo \
    -row_min_width 4
