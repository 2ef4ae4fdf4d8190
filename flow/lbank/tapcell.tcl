# Taps and end caps
# Rows are cut at the SRAM keep-out. Every row left is wider than 14 um, so each one gets its taps.
set halo $::env(LBANK_MACRO_HALO_UM)
set halo_x $::env(LBANK_MACRO_HALO_X_UM)
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x \
    -halo_width_y $halo \
    -row_min_width 14
