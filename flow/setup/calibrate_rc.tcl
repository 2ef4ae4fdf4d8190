# Layer capacitance from a routed database against OpenRCX extraction with the kit's rules
# CALIBRATE_ODB=build/flow/lbank/results/asap7/lbank/base/6_final.odb SETUP_DIR=build/setup \
#   openroad -no_init -exit flow/setup/calibrate_rc.tcl
#
# Each layer's extracted wire capacitance per um is measured as the layer capacitance check measures it
# (scripts/checks/rc_correlation.tcl): the capacitance of every signal wire segment on the layer over the
# routed length on it. The track occupancy that gives that figure, the layer's extracted resistance per
# um, taken the same way, and each layer's share of the routed length are printed for calibration.tcl.
# The set-up's capacitance is judged as in the check: 5% on every layer from M2 up with 1% or more of the
# routed length.

if {![info exists ::env(CALIBRATE_ODB)] || ![file readable $::env(CALIBRATE_ODB)]} {
    puts "CALIBRATE FAIL CALIBRATE_ODB is not set or not readable"
    exit 1
}
if {![file readable $::env(SETUP_DIR)/setup.rpt]} {
    puts "CALIBRATE FAIL no setup.rpt in SETUP_DIR"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(CALIBRATE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extraction as the check runs it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -max_res 0

# Length and extracted capacitance per layer over every routed signal net
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= 7} {
        lappend layers [$layer getName]
        set length_um([$layer getName]) 0.0
        set capacitance_ff([$layer getName]) 0.0
        set resistance_ohm([$layer getName]) 0.0
    }
}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    incr nets
    set wire [$net getWire]
    set per_layer [drt::route_layer_lengths $wire]
    foreach name $layers {
        set length [ord::dbu_to_microns [lindex $per_layer [[$tech findLayer $name] getNumber]]]
        set length_um($name) [expr {$length_um($name) + $length}]
    }
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {[$shape isVia]} continue
        set name [[$shape getTechLayer] getName]
        if {[info exists capacitance_ff($name)]} {
            set capacitance_ff($name) [expr {$capacitance_ff($name) + [$segment getCapacitance 0 1.0]}]
            set resistance_ohm($name) [expr {$resistance_ohm($name) + [$segment getResistance 0]}]
        }
    }
}
set all_length 0.0
foreach name $layers { set all_length [expr {$all_length + $length_um($name)}] }
if {!$nets || $all_length == 0} {
    puts "CALIBRATE FAIL no routed signal nets in $::env(CALIBRATE_ODB)"
    exit 1
}

# The set-up's record of each layer for this level: occupancy, dense, isolated and used fF/um
set stream [open $::env(SETUP_DIR)/setup.rpt]
set section ""
foreach line [split [read $stream] \n] {
    regexp {^Level (\S+)} $line -> section
    if {$section eq [$block getName] && [regexp {^(M\d)\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name occupancy dense isolated used]} {
        set setup($name) [list $occupancy $dense $isolated $used]
    }
}
close $stream

set failures 0
set occupancies {}
set resistances {}
set shares {}
puts "CALIBRATE $nets routed signal nets, [format %.0f $all_length] um in [file tail $::env(CALIBRATE_ODB)] of [$block getName]"
puts "layer  share   setup_fF/um  extracted_fF/um  error   occupancy"
foreach name $layers {
    if {![info exists setup($name)]} {
        puts "CALIBRATE FAIL setup.rpt has no $name for level [$block getName]"
        exit 1
    }
    lassign $setup($name) occupancy dense isolated used
    set share [expr {$length_um($name) / $all_length}]
    set judged [expr {[[$tech findLayer $name] getRoutingLevel] >= 2 && $share >= 0.01}]
    if {$judged} {
        set measured [expr {$capacitance_ff($name) / $length_um($name)}]
        set error [expr {($used - $measured) / $measured}]
        set fitted [expr {($measured - $isolated) / ($dense - $isolated)}]
        set verdict [expr {abs($error) <= 0.05 ? "ok" : "OFF"}]
        lappend resistances [format "%s %.5e" $name [expr {$resistance_ohm($name) / $length_um($name) / 1000.0}]]
        if {$verdict eq "OFF"} { incr failures }
        puts [format "%-5s  %5.1f%%  %.4f       %.4f           %+5.1f%%  %.2f  %s" $name [expr {100 * $share}] $used $measured [expr {100 * $error}] $fitted $verdict]
    } else {
        set fitted $occupancy
        puts [format "%-5s  %5.1f%%  %.4f       -                -       %.2f  not judged, kept" $name [expr {100 * $share}] $used $fitted]
    }
    lappend occupancies [format "%s %.2f" $name $fitted]
    if {[[$tech findLayer $name] getRoutingLevel] >= 2 && $share >= 0.01} { lappend shares [format "%s %.2f" $name $share] }
}
puts "CALIBRATE track_occupancy [$block getName] {[join $occupancies]}"
puts "CALIBRATE layer_resistance [$block getName] {[join $resistances]}"
puts "CALIBRATE signal_layer_share [$block getName] {[join $shares]}"
if {$failures} {
    puts "CALIBRATE FAIL $failures layers more than 5% from extraction"
    exit 1
}
puts "CALIBRATE PASS every judged layer within 5% of extraction"
