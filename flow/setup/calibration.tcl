# Correlation figures read by techsetup.tcl; calibrate_rc.tcl and calibrate_margins.tcl print replacements

# Effective track occupancy of a routed signal wire, per level and layer: the share of the dense
# capacitance (both neighbouring tracks taken) over the isolated one that the level's extraction shows,
# p = (C_extracted - C_isolated) / (C_dense - C_isolated).
# Fitted by calibrate_rc.tcl, which measures each layer as the layer capacitance check does, on the
# partition's route 5 and the top's route 3 (6_final.odb of each), and checked by that check on the same
# two layouts with the set-up these figures give: every judged layer within 0.5% of extraction. M1 and the
# partition's M7 carry under 1% of the routed length and keep the starting estimate of 0.70. A figure
# above 1 (the top's M6) is a fit, not a share: extraction found more capacitance than two neighbours at
# minimum spacing give; the cause is not analysed. The top's M7 is refitted on top route 9 (0.59), the
# first top of the present flow with M7 over 1% of its length (1.7%), where the route 3 fit of 0.65 read
# +5.3%; its other layers stayed within 1.9% there and keep the route 3 fit.
set track_occupancy {
    lbank {M1 0.70 M2 0.97 M3 0.84 M4 0.85 M5 0.80 M6 0.78 M7 0.70}
    gcu   {M1 0.70 M2 0.94 M3 0.68 M4 0.91 M5 0.69 M6 1.07 M7 0.59}
}

# Wire resistance per level and layer in kohm/um, where extraction differs from the rules' sheet figure
# Measured by calibrate_rc.tcl on the same two layouts, as the extracted resistance of each layer's signal
# wire segments over the routed length on it. The rules give 0.0297 kohm/um on M2 and 0.0313 on M3, but
# extraction of short pin-access and jogged segments comes out 1.5 to 2 times higher; with the rules'
# figures the global-route estimate put the wire delay of long top-level nets at half of extraction's.
set layer_resistance {
    lbank {M2 5.931e-02 M3 4.628e-02 M4 2.652e-02 M5 2.079e-02 M6 1.327e-02}
    gcu   {M2 4.339e-02 M3 4.817e-02 M4 2.173e-02 M5 2.034e-02 M6 1.234e-02 M7 1.291e-02}
}

# Share of routed signal length per layer, for the placement-stage wire model, from the same layouts
set signal_layer_share {
    lbank {M2 0.13 M3 0.33 M4 0.17 M5 0.27 M6 0.10}
    gcu   {M2 0.20 M3 0.20 M4 0.26 M5 0.17 M6 0.16 M7 0.02}
}

# Clock nets are routed from M4 up and mostly on M5
set clock_layer M5

# Clock pin latencies while the clocks are ideal, late and early in ps against the level's mean register
# clock arrival: each clock gate's clock pin (CLK), the mean of the registers behind it (GCLK) and each
# macro's clock pin, the partitions' with the insertion of their view. Measured by calibrate_margins.tcl
# on partition route 5 and top route 3 with extracted parasitics; margin::apply sets them at synthesis and
# placement.
set clock_pin_latency_ps {
    lbank {
        u_fill.u_beat_gate.u_icg/CLK {-169 -197}
        u_fill.u_beat_gate.u_icg/GCLK {-21 -74}
        u_grant.u_east_gate.u_icg/CLK {-74 -113}
        u_grant.u_east_gate.u_icg/GCLK {49 -13}
        u_grant.u_gate.u_icg/CLK {-104 -140}
        u_grant.u_gate.u_icg/GCLK {-3 -53}
        u_grant.u_west_gate.u_icg/CLK {-73 -112}
        u_grant.u_west_gate.u_icg/GCLK {49 -13}
        u_output.u_gate.u_icg/CLK {-147 -178}
        u_output.u_gate.u_icg/GCLK {0 -54}
        {u_payload.g_entry[0].u_gate.u_icg/CLK} {-121 -156}
        {u_payload.g_entry[0].u_gate.u_icg/GCLK} {-8 -61}
        {u_payload.g_entry[1].u_gate.u_icg/CLK} {-122 -156}
        {u_payload.g_entry[1].u_gate.u_icg/GCLK} {-8 -62}
        {u_payload.g_entry[2].u_gate.u_icg/CLK} {-114 -149}
        {u_payload.g_entry[2].u_gate.u_icg/GCLK} {7 -48}
        {u_payload.g_entry[3].u_gate.u_icg/CLK} {-122 -156}
        {u_payload.g_entry[3].u_gate.u_icg/GCLK} {-10 -63}
        {u_payload.g_entry[4].u_gate.u_icg/CLK} {-114 -149}
        {u_payload.g_entry[4].u_gate.u_icg/GCLK} {6 -49}
        {u_payload.g_entry[5].u_gate.u_icg/CLK} {-114 -149}
        {u_payload.g_entry[5].u_gate.u_icg/GCLK} {5 -50}
        {u_payload.g_entry[6].u_gate.u_icg/CLK} {-121 -156}
        {u_payload.g_entry[6].u_gate.u_icg/GCLK} {-7 -61}
        {u_payload.g_entry[7].u_gate.u_icg/CLK} {-115 -150}
        {u_payload.g_entry[7].u_gate.u_icg/GCLK} {2 -52}
        {u_payload.g_entry[8].u_gate.u_icg/CLK} {-116 -152}
        {u_payload.g_entry[8].u_gate.u_icg/GCLK} {-6 -59}
        u_root_gate.u_icg/CLK {-313 -321}
        u_root_gate.u_icg/GCLK {-13 -57}
        u_sram.u_ram0/clk {-56 -98}
        u_sram.u_ram1/clk {-88 -125}
        u_sram.u_ram2/clk {-27 -71}
        u_sram.u_ram3/clk {-59 -99}
    }
    gcu {
        {u_core/g_bank[0].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-42 -117}
        {u_core/g_bank[0].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {45 -43}
        {u_core/g_bank[0].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-44 -119}
        {u_core/g_bank[0].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[0].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-43 -119}
        {u_core/g_bank[0].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {43 -44}
        {u_core/g_bank[0].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-42 -117}
        {u_core/g_bank[0].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {43 -45}
        {u_core/g_bank[0].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-42 -117}
        {u_core/g_bank[0].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {40 -47}
        {u_core/g_bank[0].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-43 -119}
        {u_core/g_bank[0].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {42 -45}
        {u_core/g_bank[0].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-42 -117}
        {u_core/g_bank[0].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {45 -43}
        {u_core/g_bank[0].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-96 -164}
        {u_core/g_bank[0].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {-10 -90}
        {u_core/g_bank[0].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-43 -119}
        {u_core/g_bank[0].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {42 -45}
        {u_core/g_bank[0].u_mirror/u_gnt_gate/u_icg/CLK} {-96 -164}
        {u_core/g_bank[0].u_mirror/u_gnt_gate/u_icg/GCLK} {-8 -90}
        {u_core/g_bank[0].u_mirror/u_rq_gate/u_icg/CLK} {-96 -164}
        {u_core/g_bank[0].u_mirror/u_rq_gate/u_icg/GCLK} {3 -81}
        {u_core/g_bank[1].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[1].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {37 -50}
        {u_core/g_bank[1].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-43 -118}
        {u_core/g_bank[1].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {47 -41}
        {u_core/g_bank[1].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-48 -122}
        {u_core/g_bank[1].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {38 -49}
        {u_core/g_bank[1].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-19 -97}
        {u_core/g_bank[1].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {62 -28}
        {u_core/g_bank[1].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-19 -97}
        {u_core/g_bank[1].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {62 -27}
        {u_core/g_bank[1].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-48 -122}
        {u_core/g_bank[1].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {38 -48}
        {u_core/g_bank[1].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-19 -97}
        {u_core/g_bank[1].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {64 -26}
        {u_core/g_bank[1].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-48 -122}
        {u_core/g_bank[1].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {33 -53}
        {u_core/g_bank[1].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-48 -122}
        {u_core/g_bank[1].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {35 -50}
        {u_core/g_bank[1].u_mirror/u_gnt_gate/u_icg/CLK} {-43 -118}
        {u_core/g_bank[1].u_mirror/u_gnt_gate/u_icg/GCLK} {46 -43}
        {u_core/g_bank[1].u_mirror/u_rq_gate/u_icg/CLK} {-96 -164}
        {u_core/g_bank[1].u_mirror/u_rq_gate/u_icg/GCLK} {4 -80}
        {u_core/g_bank[2].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[2].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[2].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-48 -123}
        {u_core/g_bank[2].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {35 -52}
        {u_core/g_bank[2].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[2].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[2].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[2].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[2].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-48 -123}
        {u_core/g_bank[2].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {34 -52}
        {u_core/g_bank[2].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[2].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {40 -48}
        {u_core/g_bank[2].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-48 -123}
        {u_core/g_bank[2].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {35 -52}
        {u_core/g_bank[2].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-48 -123}
        {u_core/g_bank[2].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {36 -51}
        {u_core/g_bank[2].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-98 -166}
        {u_core/g_bank[2].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {-11 -91}
        {u_core/g_bank[2].u_mirror/u_gnt_gate/u_icg/CLK} {-98 -166}
        {u_core/g_bank[2].u_mirror/u_gnt_gate/u_icg/GCLK} {-10 -91}
        {u_core/g_bank[2].u_mirror/u_rq_gate/u_icg/CLK} {-98 -166}
        {u_core/g_bank[2].u_mirror/u_rq_gate/u_icg/GCLK} {1 -83}
        {u_core/g_bank[3].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-24 -101}
        {u_core/g_bank[3].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {60 -29}
        {u_core/g_bank[3].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-24 -101}
        {u_core/g_bank[3].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {59 -31}
        {u_core/g_bank[3].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-55 -127}
        {u_core/g_bank[3].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {29 -55}
        {u_core/g_bank[3].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-46 -121}
        {u_core/g_bank[3].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[3].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-43 -118}
        {u_core/g_bank[3].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {42 -45}
        {u_core/g_bank[3].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-24 -101}
        {u_core/g_bank[3].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {61 -29}
        {u_core/g_bank[3].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-46 -121}
        {u_core/g_bank[3].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[3].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-43 -118}
        {u_core/g_bank[3].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {44 -43}
        {u_core/g_bank[3].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-46 -121}
        {u_core/g_bank[3].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[3].u_mirror/u_gnt_gate/u_icg/CLK} {-46 -121}
        {u_core/g_bank[3].u_mirror/u_gnt_gate/u_icg/GCLK} {41 -47}
        {u_core/g_bank[3].u_mirror/u_rq_gate/u_icg/CLK} {-98 -166}
        {u_core/g_bank[3].u_mirror/u_rq_gate/u_icg/GCLK} {2 -82}
        {u_core/g_bank[4].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-22 -99}
        {u_core/g_bank[4].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {64 -26}
        {u_core/g_bank[4].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-49 -123}
        {u_core/g_bank[4].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {34 -53}
        {u_core/g_bank[4].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-22 -100}
        {u_core/g_bank[4].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {62 -27}
        {u_core/g_bank[4].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-53 -126}
        {u_core/g_bank[4].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {31 -54}
        {u_core/g_bank[4].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-21 -99}
        {u_core/g_bank[4].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {60 -30}
        {u_core/g_bank[4].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-49 -123}
        {u_core/g_bank[4].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {36 -51}
        {u_core/g_bank[4].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-49 -123}
        {u_core/g_bank[4].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {36 -51}
        {u_core/g_bank[4].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-49 -123}
        {u_core/g_bank[4].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {36 -51}
        {u_core/g_bank[4].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-70 -141}
        {u_core/g_bank[4].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {15 -69}
        {u_core/g_bank[4].u_mirror/u_gnt_gate/u_icg/CLK} {-70 -142}
        {u_core/g_bank[4].u_mirror/u_gnt_gate/u_icg/GCLK} {15 -69}
        {u_core/g_bank[4].u_mirror/u_rq_gate/u_icg/CLK} {-102 -169}
        {u_core/g_bank[4].u_mirror/u_rq_gate/u_icg/GCLK} {0 -83}
        {u_core/g_bank[5].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-51 -125}
        {u_core/g_bank[5].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {33 -53}
        {u_core/g_bank[5].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-23 -101}
        {u_core/g_bank[5].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {59 -30}
        {u_core/g_bank[5].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-51 -125}
        {u_core/g_bank[5].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {35 -51}
        {u_core/g_bank[5].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-25 -102}
        {u_core/g_bank[5].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {58 -31}
        {u_core/g_bank[5].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-25 -102}
        {u_core/g_bank[5].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {57 -32}
        {u_core/g_bank[5].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-45 -119}
        {u_core/g_bank[5].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {44 -43}
        {u_core/g_bank[5].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-25 -102}
        {u_core/g_bank[5].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {58 -32}
        {u_core/g_bank[5].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-51 -125}
        {u_core/g_bank[5].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {35 -51}
        {u_core/g_bank[5].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-55 -127}
        {u_core/g_bank[5].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {28 -56}
        {u_core/g_bank[5].u_mirror/u_gnt_gate/u_icg/CLK} {-44 -118}
        {u_core/g_bank[5].u_mirror/u_gnt_gate/u_icg/GCLK} {45 -43}
        {u_core/g_bank[5].u_mirror/u_rq_gate/u_icg/CLK} {-102 -169}
        {u_core/g_bank[5].u_mirror/u_rq_gate/u_icg/GCLK} {0 -83}
        {u_core/g_bank[6].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-48 -123}
        {u_core/g_bank[6].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[6].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[6].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {37 -50}
        {u_core/g_bank[6].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-48 -123}
        {u_core/g_bank[6].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[6].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-48 -122}
        {u_core/g_bank[6].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {37 -50}
        {u_core/g_bank[6].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[6].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {37 -50}
        {u_core/g_bank[6].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-48 -123}
        {u_core/g_bank[6].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[6].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-48 -122}
        {u_core/g_bank[6].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {36 -51}
        {u_core/g_bank[6].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-48 -122}
        {u_core/g_bank[6].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[6].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-99 -167}
        {u_core/g_bank[6].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {-13 -94}
        {u_core/g_bank[6].u_mirror/u_gnt_gate/u_icg/CLK} {-99 -167}
        {u_core/g_bank[6].u_mirror/u_gnt_gate/u_icg/GCLK} {-12 -93}
        {u_core/g_bank[6].u_mirror/u_rq_gate/u_icg/CLK} {-99 -167}
        {u_core/g_bank[6].u_mirror/u_rq_gate/u_icg/GCLK} {1 -83}
        {u_core/g_bank[7].u_mirror/g_entry[0].u_gate/u_icg/CLK} {-45 -119}
        {u_core/g_bank[7].u_mirror/g_entry[0].u_gate/u_icg/GCLK} {44 -44}
        {u_core/g_bank[7].u_mirror/g_entry[1].u_gate/u_icg/CLK} {-49 -124}
        {u_core/g_bank[7].u_mirror/g_entry[1].u_gate/u_icg/GCLK} {35 -52}
        {u_core/g_bank[7].u_mirror/g_entry[2].u_gate/u_icg/CLK} {-49 -123}
        {u_core/g_bank[7].u_mirror/g_entry[2].u_gate/u_icg/GCLK} {36 -50}
        {u_core/g_bank[7].u_mirror/g_entry[3].u_gate/u_icg/CLK} {-49 -124}
        {u_core/g_bank[7].u_mirror/g_entry[3].u_gate/u_icg/GCLK} {36 -50}
        {u_core/g_bank[7].u_mirror/g_entry[4].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[7].u_mirror/g_entry[4].u_gate/u_icg/GCLK} {36 -50}
        {u_core/g_bank[7].u_mirror/g_entry[5].u_gate/u_icg/CLK} {-45 -119}
        {u_core/g_bank[7].u_mirror/g_entry[5].u_gate/u_icg/GCLK} {46 -42}
        {u_core/g_bank[7].u_mirror/g_entry[6].u_gate/u_icg/CLK} {-47 -121}
        {u_core/g_bank[7].u_mirror/g_entry[6].u_gate/u_icg/GCLK} {37 -50}
        {u_core/g_bank[7].u_mirror/g_entry[7].u_gate/u_icg/CLK} {-49 -123}
        {u_core/g_bank[7].u_mirror/g_entry[7].u_gate/u_icg/GCLK} {37 -50}
        {u_core/g_bank[7].u_mirror/g_entry[8].u_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[7].u_mirror/g_entry[8].u_gate/u_icg/GCLK} {39 -48}
        {u_core/g_bank[7].u_mirror/u_gnt_gate/u_icg/CLK} {-47 -122}
        {u_core/g_bank[7].u_mirror/u_gnt_gate/u_icg/GCLK} {39 -49}
        {u_core/g_bank[7].u_mirror/u_rq_gate/u_icg/CLK} {-99 -167}
        {u_core/g_bank[7].u_mirror/u_rq_gate/u_icg/GCLK} {3 -82}
        {u_core/u_coalesce/g_buffer[0].u_gate/u_icg/CLK} {-91 -159}
        {u_core/u_coalesce/g_buffer[0].u_gate/u_icg/GCLK} {62 -29}
        {u_core/u_coalesce/g_buffer[1].u_gate/u_icg/CLK} {-122 -186}
        {u_core/u_coalesce/g_buffer[1].u_gate/u_icg/GCLK} {31 -56}
        {u_core/u_coalesce/g_table[0].u_gate/u_icg/CLK} {-34 -110}
        {u_core/u_coalesce/g_table[0].u_gate/u_icg/GCLK} {58 -31}
        {u_core/u_coalesce/g_table[10].u_gate/u_icg/CLK} {-72 -142}
        {u_core/u_coalesce/g_table[10].u_gate/u_icg/GCLK} {20 -64}
        {u_core/u_coalesce/g_table[11].u_gate/u_icg/CLK} {-69 -140}
        {u_core/u_coalesce/g_table[11].u_gate/u_icg/GCLK} {36 -50}
        {u_core/u_coalesce/g_table[12].u_gate/u_icg/CLK} {-70 -141}
        {u_core/u_coalesce/g_table[12].u_gate/u_icg/GCLK} {26 -60}
        {u_core/u_coalesce/g_table[13].u_gate/u_icg/CLK} {-69 -140}
        {u_core/u_coalesce/g_table[13].u_gate/u_icg/GCLK} {36 -50}
        {u_core/u_coalesce/g_table[14].u_gate/u_icg/CLK} {-43 -118}
        {u_core/u_coalesce/g_table[14].u_gate/u_icg/GCLK} {46 -42}
        {u_core/u_coalesce/g_table[15].u_gate/u_icg/CLK} {-68 -140}
        {u_core/u_coalesce/g_table[15].u_gate/u_icg/GCLK} {35 -51}
        {u_core/u_coalesce/g_table[1].u_gate/u_icg/CLK} {-69 -140}
        {u_core/u_coalesce/g_table[1].u_gate/u_icg/GCLK} {39 -48}
        {u_core/u_coalesce/g_table[2].u_gate/u_icg/CLK} {-72 -142}
        {u_core/u_coalesce/g_table[2].u_gate/u_icg/GCLK} {22 -62}
        {u_core/u_coalesce/g_table[3].u_gate/u_icg/CLK} {-70 -141}
        {u_core/u_coalesce/g_table[3].u_gate/u_icg/GCLK} {35 -52}
        {u_core/u_coalesce/g_table[4].u_gate/u_icg/CLK} {-71 -141}
        {u_core/u_coalesce/g_table[4].u_gate/u_icg/GCLK} {24 -61}
        {u_core/u_coalesce/g_table[5].u_gate/u_icg/CLK} {-70 -141}
        {u_core/u_coalesce/g_table[5].u_gate/u_icg/GCLK} {33 -54}
        {u_core/u_coalesce/g_table[6].u_gate/u_icg/CLK} {-71 -141}
        {u_core/u_coalesce/g_table[6].u_gate/u_icg/GCLK} {27 -58}
        {u_core/u_coalesce/g_table[7].u_gate/u_icg/CLK} {-72 -142}
        {u_core/u_coalesce/g_table[7].u_gate/u_icg/GCLK} {34 -53}
        {u_core/u_coalesce/g_table[8].u_gate/u_icg/CLK} {-34 -110}
        {u_core/u_coalesce/g_table[8].u_gate/u_icg/GCLK} {58 -31}
        {u_core/u_coalesce/g_table[9].u_gate/u_icg/CLK} {-70 -141}
        {u_core/u_coalesce/g_table[9].u_gate/u_icg/GCLK} {32 -54}
        u_core/u_coalesce_gate/u_icg/CLK {-257 -301}
        u_core/u_coalesce_gate/u_icg/GCLK {33 -51}
        u_core/u_fill/u_data_gate/u_icg/CLK {-177 -234}
        u_core/u_fill/u_data_gate/u_icg/GCLK {-24 -105}
        u_core/u_fill_gate/u_icg/CLK {-232 -278}
        u_core/u_fill_gate/u_icg/GCLK {-7 -85}
        {u_core/u_l2req/g_entry[0].u_gate/u_icg/CLK} {-83 -151}
        {u_core/u_l2req/g_entry[0].u_gate/u_icg/GCLK} {13 -69}
        {u_core/u_l2req/g_entry[1].u_gate/u_icg/CLK} {-83 -151}
        {u_core/u_l2req/g_entry[1].u_gate/u_icg/GCLK} {11 -71}
        {u_core/u_l2req/g_entry[2].u_gate/u_icg/CLK} {-84 -151}
        {u_core/u_l2req/g_entry[2].u_gate/u_icg/GCLK} {8 -73}
        {u_core/u_l2req/g_entry[3].u_gate/u_icg/CLK} {-84 -151}
        {u_core/u_l2req/g_entry[3].u_gate/u_icg/GCLK} {9 -73}
        u_core/u_l2req_gate/u_icg/CLK {-199 -250}
        u_core/u_l2req_gate/u_icg/GCLK {2 -76}
        u_core/u_queue_gate/u_icg/CLK {-257 -301}
        u_core/u_queue_gate/u_icg/GCLK {43 -44}
        u_core/u_slots_gate/u_icg/CLK {-203 -252}
        u_core/u_slots_gate/u_icg/GCLK {-5 -84}
        {u_events/count[0].u_gate/u_icg/CLK} {-84 -147}
        {u_events/count[0].u_gate/u_icg/GCLK} {6 -70}
        {u_events/count[1].u_gate/u_icg/CLK} {-83 -146}
        {u_events/count[1].u_gate/u_icg/GCLK} {6 -70}
        {u_events/count[2].u_gate/u_icg/CLK} {-84 -147}
        {u_events/count[2].u_gate/u_icg/GCLK} {14 -64}
        {u_events/count[3].u_gate/u_icg/CLK} {-83 -147}
        {u_events/count[3].u_gate/u_icg/GCLK} {12 -66}
        {u_events/count[4].u_gate/u_icg/CLK} {-70 -135}
        {u_events/count[4].u_gate/u_icg/GCLK} {17 -60}
        {u_events/count[5].u_gate/u_icg/CLK} {-70 -135}
        {u_events/count[5].u_gate/u_icg/GCLK} {16 -62}
        {u_issue/gather_context[0].u_gate/u_icg/CLK} {-185 -242}
        {u_issue/gather_context[0].u_gate/u_icg/GCLK} {-3 -85}
        {u_issue/gather_context[1].u_gate/u_icg/CLK} {-156 -216}
        {u_issue/gather_context[1].u_gate/u_icg/GCLK} {22 -63}
        u_issue/u_group_gate/u_icg/CLK {-58 -129}
        u_issue/u_group_gate/u_icg/GCLK {31 -53}
        u_issue/u_root_gate/u_icg/CLK {-299 -339}
        u_issue/u_root_gate/u_icg/GCLK {27 -52}
        u_issue/u_slice_gate/u_icg/CLK {-133 -195}
        u_issue/u_slice_gate/u_icg/GCLK {13 -74}
        u_issue/u_start_gate/u_icg/CLK {-58 -129}
        u_issue/u_start_gate/u_icg/GCLK {21 -61}
        u_regs/u_read_gate/u_icg/CLK {-79 -145}
        u_regs/u_read_gate/u_icg/GCLK {7 -72}
        u_regs/u_root_gate/u_icg/CLK {-165 -218}
        u_regs/u_root_gate/u_icg/GCLK {-0 -75}
        {u_return/entry[0].u_gate/u_icg/CLK} {-237 -286}
        {u_return/entry[0].u_gate/u_icg/GCLK} {-40 -118}
        {u_return/entry[1].u_gate/u_icg/CLK} {-237 -287}
        {u_return/entry[1].u_gate/u_icg/GCLK} {-43 -121}
        {u_return/entry[2].u_gate/u_icg/CLK} {-236 -286}
        {u_return/entry[2].u_gate/u_icg/GCLK} {-41 -119}
        {u_return/entry[3].u_gate/u_icg/CLK} {-235 -285}
        {u_return/entry[3].u_gate/u_icg/GCLK} {-40 -117}
        {u_return/entry[4].u_gate/u_icg/CLK} {-235 -285}
        {u_return/entry[4].u_gate/u_icg/GCLK} {-44 -121}
        u_return/u_port_gate/u_icg/CLK {-235 -285}
        u_return/u_port_gate/u_icg/GCLK {-36 -114}
        u_return/u_root_gate/u_icg/CLK {-419 -445}
        u_return/u_root_gate/u_icg/GCLK {-35 -107}
        {u_scan/record[0].u_gate/u_icg/CLK} {-73 -144}
        {u_scan/record[0].u_gate/u_icg/GCLK} {13 -70}
        {u_scan/record[1].u_gate/u_icg/CLK} {-73 -144}
        {u_scan/record[1].u_gate/u_icg/GCLK} {13 -71}
        {u_scan/record[2].u_gate/u_icg/CLK} {-74 -144}
        {u_scan/record[2].u_gate/u_icg/GCLK} {12 -72}
        {u_scan/record[3].u_gate/u_icg/CLK} {-74 -144}
        {u_scan/record[3].u_gate/u_icg/GCLK} {12 -71}
        {u_scan/record[4].u_gate/u_icg/CLK} {-70 -140}
        {u_scan/record[4].u_gate/u_icg/GCLK} {16 -67}
        {u_scan/record[5].u_gate/u_icg/CLK} {-69 -140}
        {u_scan/record[5].u_gate/u_icg/GCLK} {15 -68}
        {u_scan/record[6].u_gate/u_icg/CLK} {-69 -140}
        {u_scan/record[6].u_gate/u_icg/GCLK} {17 -67}
        {u_scan/record[7].u_gate/u_icg/CLK} {-69 -140}
        {u_scan/record[7].u_gate/u_icg/GCLK} {15 -68}
        {u_scan/u_daq/column[0].row[0].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[0].row[0].u_gate/u_icg/GCLK} {4 -79}
        {u_scan/u_daq/column[0].row[1].u_gate/u_icg/CLK} {-94 -163}
        {u_scan/u_daq/column[0].row[1].u_gate/u_icg/GCLK} {5 -78}
        {u_scan/u_daq/column[1].row[0].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[1].row[0].u_gate/u_icg/GCLK} {5 -78}
        {u_scan/u_daq/column[1].row[1].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[1].row[1].u_gate/u_icg/GCLK} {6 -77}
        {u_scan/u_daq/column[2].row[0].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[2].row[0].u_gate/u_icg/GCLK} {7 -77}
        {u_scan/u_daq/column[2].row[1].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[2].row[1].u_gate/u_icg/GCLK} {6 -77}
        {u_scan/u_daq/column[3].row[0].u_gate/u_icg/CLK} {-94 -163}
        {u_scan/u_daq/column[3].row[0].u_gate/u_icg/GCLK} {4 -79}
        {u_scan/u_daq/column[3].row[1].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[3].row[1].u_gate/u_icg/GCLK} {5 -79}
        {u_scan/u_daq/column[4].row[0].u_gate/u_icg/CLK} {-114 -180}
        {u_scan/u_daq/column[4].row[0].u_gate/u_icg/GCLK} {-13 -93}
        {u_scan/u_daq/column[4].row[1].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[4].row[1].u_gate/u_icg/GCLK} {7 -76}
        {u_scan/u_daq/column[5].row[0].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[5].row[0].u_gate/u_icg/GCLK} {7 -77}
        {u_scan/u_daq/column[5].row[1].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[5].row[1].u_gate/u_icg/GCLK} {6 -78}
        {u_scan/u_daq/column[6].row[0].u_gate/u_icg/CLK} {-94 -163}
        {u_scan/u_daq/column[6].row[0].u_gate/u_icg/GCLK} {7 -76}
        {u_scan/u_daq/column[6].row[1].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[6].row[1].u_gate/u_icg/GCLK} {7 -76}
        {u_scan/u_daq/column[7].row[0].u_gate/u_icg/CLK} {-94 -163}
        {u_scan/u_daq/column[7].row[0].u_gate/u_icg/GCLK} {3 -80}
        {u_scan/u_daq/column[7].row[1].u_gate/u_icg/CLK} {-94 -162}
        {u_scan/u_daq/column[7].row[1].u_gate/u_icg/GCLK} {6 -77}
        u_scan/u_daq/u_beat_gate/u_icg/CLK {-149 -210}
        u_scan/u_daq/u_beat_gate/u_icg/GCLK {-12 -93}
        u_scan/u_request_gate/u_icg/CLK {-79 -149}
        u_scan/u_request_gate/u_icg/GCLK {9 -73}
        u_scan/u_root_gate/u_icg/CLK {-299 -338}
        u_scan/u_root_gate/u_icg/GCLK {16 -62}
        u_scan/u_slices_gate/u_icg/CLK {-79 -149}
        u_scan/u_slices_gate/u_icg/GCLK {18 -67}
        u_bank0/clk {85 -98}
        u_bank1/clk {91 -92}
        u_bank2/clk {105 -79}
        u_bank3/clk {111 -74}
        u_bank4/clk {85 -97}
        u_bank5/clk {91 -92}
        u_bank6/clk {106 -79}
        u_bank7/clk {106 -79}
    }
}

# Wire load on every signal net at synthesis, in fF
# Fitted on partition route 5 and top route 3 so that the synthesis-stage slack of the 500 worst sign-off
# endpoints, with the clock pin latencies above, is not biased against sign-off (median loss 6 ps in the
# partition and -11 ps at the top). A load growing with fanout overshot: unbuffered nets of high fanout
# before placement came out up to 220 ps slower than the buffered nets at sign-off.
set synth_wire_load_ff {lbank 1.0 gcu 1.5}

# Scale of the placement-stage signal wire estimate in the clock tree stage
# At the top the estimate put the long spine nets short of extraction: the clock tree stage's slack of
# the 500 worst sign-off endpoints of top route 3 came out 58 ps better than sign-off's in the median
# (partition route 5, 1 ps). Scaled by 1.2, the median is -7 ps. The placement stage keeps the plain
# estimate: its repair comes before the clock tree stage's, and scaled there it would repair 60 ps too much.
set cts_wire_scale {gcu 1.2}

# Setup margin per level and stage in ps, added to the sign-off setup uncertainty
# Each is the largest slack loss from the stage to sign-off among the level's 500 worst sign-off
# endpoints, plus 5 ps, rounded up to 5 ps. The top's come from top route 3 with the estimates above
# applied to its saved stage databases: synthesis 241.3, placement 64.5, clock tree 32.0 and global route
# 41.1 ps. The partition's cover both partition route 5, measured the same way (242.4, 35.7, 68.8 and
# 25.8 ps), and partition route 6, the first run on these estimates (289.1, 103.5, 138.1 and 25.4 ps,
# the placement and tree losses on output register inputs with about 200 ps of slack at sign-off).
# Scan chain endpoints count from placement on. Top route 9, the first top built on these margins, lost
# 253.7 ps at synthesis (the coalescer's gate enable), 69.6 ps at placement, 19.3 ps at the tree and
# 40.6 ps at global route (own check on its sign-off run); the top's synthesis and placement margins
# rise by the same rule to 260 and 75 ps.
set stage_margin_ps {
    lbank {synth 295 place 110 cts 145 grt 30 route 0 final 0}
    gcu   {synth 260 place 75 cts 75 grt 50 route 0 final 0}
}
