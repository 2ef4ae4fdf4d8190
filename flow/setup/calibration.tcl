# Correlation figures read by techsetup.tcl; calibrate_rc.tcl and calibrate_margins.tcl print replacements

# Effective track occupancy of a routed signal wire, per level and layer: the share of the dense
# capacitance (both neighbouring tracks taken) over the isolated one that the level's extraction shows.
# Fitted from each level's extraction of its final layout by the layer capacitance check
# (scripts/checks/rc_correlation.tcl): p = (C_extracted - C_isolated) / (C_dense - C_isolated).
# lbank from partition route 2, gcu from top route 2; M1 and the partition's M7 carry no judged length
# and keep the starting estimate of 0.70. A figure above 1 (the partition's M2, the top's M6) is a fit,
# not a share: extraction found more capacitance than two neighbours at minimum spacing give; the cause
# is not analysed.
set track_occupancy {
    lbank {M1 0.70 M2 1.02 M3 0.88 M4 0.92 M5 0.83 M6 0.84 M7 0.70}
    gcu   {M1 0.70 M2 0.94 M3 0.68 M4 0.92 M5 0.71 M6 1.09 M7 0.70}
}

# Share of routed signal length per layer, for the placement-stage wire model, from the same layouts
set signal_layer_share {
    lbank {M2 0.13 M3 0.30 M4 0.18 M5 0.26 M6 0.13}
    gcu   {M2 0.19 M3 0.20 M4 0.26 M5 0.16 M6 0.17 M7 0.02}
}

# Clock nets are routed from M4 up and mostly on M5
set clock_layer M5

# Setup margin per stage in ps, added to the sign-off setup uncertainty
set stage_margin_ps {
    synth 60
    place 45
    cts   30
    grt   15
    route 0
    final 0
}
