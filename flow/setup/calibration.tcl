# Correlation figures read by techsetup.tcl; calibrate_rc.tcl and calibrate_margins.tcl print replacements

# Share of the neighbouring tracks that a routed signal wire sees occupied, per layer.
# 0.7 is the starting estimate; the kit's own correlated set_layer_rc values imply 0.46 to 0.92.
set track_occupancy {
    M1 0.70
    M2 0.70
    M3 0.70
    M4 0.70
    M5 0.70
    M6 0.70
    M7 0.70
}

# Share of routed signal length per layer, for the placement-stage wire model
set signal_layer_share {
    M2 0.20
    M3 0.30
    M4 0.25
    M5 0.15
    M6 0.10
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
