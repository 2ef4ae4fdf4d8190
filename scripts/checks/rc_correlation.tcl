# Pre-route layer capacitance of the set-up against extraction of a routed database
# CHECK_ODB=... CHECK_LAYER_RC=build/setup/layer_rc_LEVEL.tcl openroad -no_init -no_splash -threads 2 -exit scripts/checks/rc_correlation.tcl

set name rc_correlation
proc fail {message} {
    puts "CHECK FAIL $::name: $message"
    exit 1
}

if {![info exists ::env(CHECK_LAYER_RC)]} { fail "CHECK_LAYER_RC is not set (the level's layer model)" }
set layer_rc_file $::env(CHECK_LAYER_RC)
if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB is not set" }
if {![file readable $::env(CHECK_ODB)]} { fail "$::env(CHECK_ODB) is not readable" }
if {![file readable $layer_rc_file]} { fail "$layer_rc_file is not readable (make setup)" }
set judged_layers {M2 M3 M4 M5 M6 M7}

# Estimate of the set-up
set stream [open $layer_rc_file]
set number 0
foreach line [split [read $stream] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[regexp {^(source|set_wire_rc)\s} $line]} continue
    if {![regexp {^set_layer_rc\s} $line] || [catch {set options [lrange $line 1 end]}] || [llength $options] % 2} {
        fail "cannot parse line $number of $layer_rc_file: $line"
    }
    if {[dict exists $options -via]} continue
    if {![dict exists $options -layer] || ![dict exists $options -capacitance] || ![string is double -strict [dict get $options -capacitance]]} {
        fail "cannot parse line $number of $layer_rc_file: $line"
    }
    set estimate([dict get $options -layer]) [dict get $options -capacitance]
}
close $stream
foreach layer $judged_layers {
    if {![info exists estimate($layer)]} { fail "$layer_rc_file gives no capacitance for $layer" }
}

if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "cannot read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no design" }
set tech [ord::get_db_tech]

# Extraction with the kit's rules
# Merging is off, so that each resistor segment covers one shape and carries that shape's ground and
# coupling capacitance. A net's segments add up to the total that sign-off's extraction writes for it.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules -max_res 0} message]} {
    fail "extraction: $message"
}

# Extracted capacitance and routed length per layer over every routed signal net
# The layers' figures add up to the extracted total, so no fit has to share capacitance out between
# layers. OpenRCX gives vias no capacitance.
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers $layer
        set length_um([$layer getName]) 0.0
        set capacitance_ff([$layer getName]) 0.0
    }
}
set nets 0
set total_um 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    incr nets
    set wire [$net getWire]
    set per_layer [drt::route_layer_lengths $wire]
    foreach layer $routing_layers {
        set length [ord::dbu_to_microns [lindex $per_layer [$layer getNumber]]]
        set length_um([$layer getName]) [expr {$length_um([$layer getName]) + $length}]
        set total_um [expr {$total_um + $length}]
    }
    foreach segment [$net getRSegs] {
        set shape [$wire getShape [$segment getShapeId]]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {![info exists capacitance_ff($layer)]} { fail "net [$net getName] has a wire on $layer, which is not a routing layer" }
        set capacitance_ff($layer) [expr {$capacitance_ff($layer) + [$segment getCapacitance 0 1.0]}]
    }
}
if {!$nets || $total_um == 0} { fail "no routed signal nets in [file tail $::env(CHECK_ODB)]" }

# Layers with 1% or more of the routed signal length are judged
set judged 0
set worst 0.0
set worst_layer ""
puts [format "%-6s %10s %6s %12s %12s %8s" layer wire_um share setup_fF/um extract_fF/um error]
foreach layer $judged_layers {
    set share [expr {100.0 * $length_um($layer) / $total_um}]
    if {$share < 1.0} {
        puts [format "%-6s %10.0f %5.1f%% %12.4f %12s %8s" $layer $length_um($layer) $share $estimate($layer) - "not judged"]
        continue
    }
    incr judged
    set measured [expr {$capacitance_ff($layer) / $length_um($layer)}]
    set error [expr {100.0 * ($estimate($layer) - $measured) / $measured}]
    puts [format "%-6s %10.0f %5.1f%% %12.4f %12.4f %+7.1f%%" $layer $length_um($layer) $share $estimate($layer) $measured $error]
    if {abs($error) > abs($worst)} {
        set worst $error
        set worst_layer $layer
    }
}
if {!$judged} { fail "no layer from M2 up carries 1% of the routed signal length" }

set figure [format "worst %s %+.1f%% of extraction over %d layers, %d nets in %s (5%%)" \
    $worst_layer $worst $judged $nets [file tail $::env(CHECK_ODB)]]
if {abs($worst) > 5.0} { fail $figure }
puts "CHECK PASS $name: $figure"
