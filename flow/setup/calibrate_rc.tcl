# Layer capacitance from a routed database against OpenRCX extraction with the kit's rules
# CALIBRATE_ODB=build/flow/lbank/results/asap7/lbank/base/5_route.odb SETUP_DIR=build/setup \
#   openroad -no_init -exit flow/setup/calibrate_rc.tcl
#
# Each signal net's extracted wire capacitance is fitted by least squares to its routed length per layer.
# The fitted fF/um of each layer is compared with the set-up's figure, and a track occupancy that would
# give the fitted figure is printed for calibration.tcl. The check fails where a layer from M2 up that
# carries at least 2% of the routed length is more than 5% off.

if {![info exists ::env(CALIBRATE_ODB)] || ![file readable $::env(CALIBRATE_ODB)]} {
    puts "CALIBRATE FAIL CALIBRATE_ODB is not set or not readable"
    exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $platform }
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(CALIBRATE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Extraction as sign-off runs it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file rootname $::env(CALIBRATE_ODB)].calibrate.spef
write_spef $spef
read_spef $spef

# Per-layer length and extracted wire capacitance of each routed signal net
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] <= 7} { lappend layers [$layer getName] }
}
set samples {}
array set total_length {}
foreach db_net [$block getNets] {
    if {[$db_net getSigType] ne "SIGNAL" || [$db_net getWire] eq "NULL"} continue
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL" || $net eq ""} continue
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    set row {}
    set sum 0.0
    foreach name $layers {
        set length [ord::dbu_to_microns [lindex $lengths [[$tech findLayer $name] getNumber]]]
        lappend row $length
        set sum [expr {$sum + $length}]
        set total_length($name) [expr {[info exists total_length($name)] ? $total_length($name) + $length : $length}]
    }
    if {$sum < 1.0} continue
    lappend samples [list $row [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]]
}

# Normal equations, one unknown per layer plus a constant per net for vias and pin access
set size [expr {[llength $layers] + 1}]
for {set i 0} {$i < $size} {incr i} {
    for {set j 0} {$j <= $size} {incr j} { set a($i,$j) 0.0 }
}
foreach sample $samples {
    lassign $sample row capacitance
    set x [concat $row 1.0]
    for {set i 0} {$i < $size} {incr i} {
        for {set j 0} {$j < $size} {incr j} { set a($i,$j) [expr {$a($i,$j) + [lindex $x $i] * [lindex $x $j]}] }
        set a($i,$size) [expr {$a($i,$size) + [lindex $x $i] * $capacitance}]
    }
}
for {set i 0} {$i < $size} {incr i} {
    if {$a($i,$i) == 0.0} { set a($i,$i) 1.0 }
}
for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
        if {abs($a($i,$k)) > abs($a($pivot,$k))} { set pivot $i }
    }
    for {set j 0} {$j <= $size} {incr j} {
        set swap $a($k,$j)
        set a($k,$j) $a($pivot,$j)
        set a($pivot,$j) $swap
    }
    for {set i [expr {$k + 1}]} {$i < $size} {incr i} {
        set factor [expr {$a($i,$k) / $a($k,$k)}]
        for {set j $k} {$j <= $size} {incr j} { set a($i,$j) [expr {$a($i,$j) - $factor * $a($k,$j)}] }
    }
}
for {set i [expr {$size - 1}]} {$i >= 0} {incr i -1} {
    set sum $a($i,$size)
    for {set j [expr {$i + 1}]} {$j < $size} {incr j} { set sum [expr {$sum - $a($i,$j) * $fit($j)}] }
    set fit($i) [expr {$sum / $a($i,$i)}]
}

# Compare with the set-up's record of each layer: width, space, occupancy, dense, isolated and used fF/um
# The record holds one table per level; the design's own is read.
set stream [open $::env(SETUP_DIR)/setup.rpt]
set section ""
foreach line [split [read $stream] \n] {
    regexp {^Level (\S+)} $line -> section
    if {$section eq [$block getName] && [regexp {^(M\d)\s+[0-9.]+\s+[0-9.]+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)} $line -> name occupancy dense isolated used]} {
        set setup($name) [list $occupancy $dense $isolated $used]
    }
}
close $stream
set all_length 0.0
foreach name $layers { set all_length [expr {$all_length + $total_length($name)}] }
set failures 0
set occupancies {}
puts "CALIBRATE [llength $samples] routed signal nets, [format %.0f $all_length] um, constant [format %.4f $fit([llength $layers])] fF a net"
puts "layer  share   setup_fF/um  fitted_fF/um  error"
set index 0
foreach name $layers {
    lassign $setup($name) occupancy dense isolated used
    set share [expr {$total_length($name) / $all_length}]
    set fitted $fit($index)
    set error [expr {$fitted > 0 ? ($used - $fitted) / $fitted : 0}]
    set judged [expr {[[$tech findLayer $name] getRoutingLevel] >= 2 && $share >= 0.02}]
    set verdict [expr {!$judged ? "not judged" : (abs($error) <= 0.05 ? "ok" : "OFF")}]
    if {$verdict eq "OFF"} { incr failures }
    puts [format "%-5s  %5.1f%%  %.4f       %.4f        %+5.1f%%  %s" $name [expr {100 * $share}] $used $fitted [expr {100 * $error}] $verdict]
    set calibrated [expr {$judged ? max(0.0, ($fitted - $isolated) / ($dense - $isolated)) : $occupancy}]
    lappend occupancies [format "%s %.2f" $name $calibrated]
    incr index
}
puts "CALIBRATE track_occupancy [$block getName] {[join $occupancies]}"
puts "CALIBRATE signal_layer_share [$block getName] {[join [lmap name $layers { format "%s %.2f" $name [expr {$total_length($name) / $all_length}] }]]}"
if {$failures} {
    puts "CALIBRATE FAIL $failures layers more than 5% from extraction"
    exit 1
}
puts "CALIBRATE PASS every judged layer within 5% of extraction"
