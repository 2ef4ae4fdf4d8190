# Floorplan and scan targets on a placed (or later) partition database and the flow's settings
# CHECK_ODB=... CHECK_CONFIG=flow/lbank/config.mk CHECK_TOP_CONFIG=flow/gcu/config.mk CHECK_PINS=pins/lbank.pins CHECK_LIMITS=signoff/lbank.limits.toml \
#   openroad -no_init -exit scripts/flow/check_floorplan.tcl

set failures 0
proc fail {message} {
    puts "FLOORPLAN FAIL $message"
    incr ::failures
}
proc pass {message} { puts "FLOORPLAN PASS $message" }

foreach name {CHECK_ODB CHECK_CONFIG CHECK_TOP_CONFIG CHECK_PINS CHECK_LIMITS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FLOORPLAN FAIL $name is not set or not readable"
        exit 1
    }
}
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] top_shape.tcl]

# Settings of the flow
set stream [open $::env(CHECK_CONFIG)]
foreach line [split [read $stream] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} { set setting($name) [string trim $value] }
}
close $stream
set stream [open $::env(CHECK_LIMITS)]
set limits [read $stream]
close $stream
foreach name {LBANK_UTILIZATION LBANK_MACRO_HALO_UM MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {![info exists setting($name)]} {
        puts "FLOORPLAN FAIL $::env(CHECK_CONFIG) sets no $name"
        exit 1
    }
}
if {![regexp {\ntop_layer = "(\w+)"} $limits -> top_layer]} {
    puts "FLOORPLAN FAIL $::env(CHECK_LIMITS) gives no routing top_layer"
    exit 1
}
regexp {\ntop_supply_layer = "(\w+)"} $limits -> supply_layer
set target $setting(LBANK_UTILIZATION)
set halo_um $setting(LBANK_MACRO_HALO_UM)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set stage [lindex [split [file tail $::env(CHECK_ODB)] _] 0]

# Routing layers
set top [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $setting(MAX_ROUTING_LAYER)] getRoutingLevel] > $top} {
    fail "MAX_ROUTING_LAYER $setting(MAX_ROUTING_LAYER) is above the limit's $top_layer"
}
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set lengths [drt::route_layer_lengths $wire]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] > $top && [lindex $lengths [$layer getNumber]] > 0} { incr high }
    }
}
if {$high} { fail "signal wires above $top_layer ($high net and layer pairs)" }
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            incr supply_pins
            if {[[$box getTechLayer] getName] ne $supply_layer} { fail "supply pin [$bterm getName] on [[$box getTechLayer] getName], not $supply_layer" }
        }
    }
}
if {!$supply_pins} { fail "no supply pins" }
pass "routing M[expr {[[$tech findLayer $setting(MIN_ROUTING_LAYER)] getRoutingLevel]}] to $setting(MAX_ROUTING_LAYER), limit $top_layer, $supply_pins supply pin shapes on $supply_layer"

# Utilization: cells and taps over the core less the SRAMs, fill and decap left out
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]
if {$stage >= 5 && abs($utilization - $target) > 0.03} {
    fail [format "utilization %.1f%%, target %.0f%% +- 3 at this stage" [expr {100 * $utilization}] [expr {100 * $target}]]
} elseif {$utilization > $target + 0.03} {
    fail [format "utilization %.1f%% is already over the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $target}]]
} else {
    pass [format "utilization %.1f%% (%.0f um2 of cells, core %.0f um2, SRAMs %.0f um2), target %.0f%% in the final layout" \
        [expr {100 * $utilization}] $cell_area $core_area $macro_area [expr {100 * $target}]]
}
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set top_width [top_shape::min_width $die_height [top_shape::settings $::env(CHECK_TOP_CONFIG)]]
if {$die_width < $top_width - 0.01} {
    fail [format "die %.2f x %.2f um is narrower than the %.2f um that the top's shape needs" $die_width $die_height $top_width]
}

set before $failures

# SRAMs: flush with a side edge of the core, pin edge toward the centre, keep-out free of cells
# The kit's fakeram pins are on the macro's west edge, so R0 or MX faces east-side macros inward and MY or
# R180 west-side ones. The lower pair is the one mirrored about x, so that the read windows meet mid-height.
if {[llength $macros] != 4} { fail "[llength $macros] macros, expected 4" }
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set halo [expr {round($halo_um * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    set lower [expr {[$box yMin] == [$core yMin]}]
    if {[$box xMax] <= $centre} {
        set expected [expr {$lower ? "R180" : "MY"}]
        if {$orient ne $expected} { fail "$name in the west stack is $orient, not $expected" }
        if {[$box xMin] != [$core xMin]} { fail "$name is not flush with the core's west edge" }
    } elseif {[$box xMin] >= $centre} {
        set expected [expr {$lower ? "MX" : "R0"}]
        if {$orient ne $expected} { fail "$name in the east stack is $orient, not $expected" }
        if {[$box xMax] != [$core xMax]} { fail "$name is not flush with the core's east edge" }
    } else {
        fail "$name straddles the centre line"
    }
    set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set inside 0
    foreach cell $cells {
        if {![$cell isPlaced]} continue
        set other [$cell getBBox]
        if {[$other xMin] < [lindex $keepout 2] && [$other xMax] > [lindex $keepout 0] && \
            [$other yMin] < [lindex $keepout 3] && [$other yMax] > [lindex $keepout 1]} { incr inside }
    }
    if {$inside} { fail "$inside cells inside the keep-out of $name" }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < 14 * $dbu} { fail "row [$row getName] is [expr {double([$box dx]) / $dbu}] um long, too short for taps" }
}
if {$failures == $before} { pass "[llength $macros] SRAMs on the side edges facing the centre, keep-outs of $halo_um um clear" }

# Pins: each on its table edge, on a table layer, in table order along the edge
set table [pins::load $::env(CHECK_PINS)]
set before $failures
set previous {}
set pin_count 0
foreach row [dict get $table rows] {
    set edge [dict get $row edge]
    foreach bit [pins::bits $row] {
        set bterm [$block findBTerm $bit]
        if {$bterm eq "NULL"} {
            fail "pin $bit is not in the database"
            continue
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail "pin $bit is not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set layer [[$box getTechLayer] getName]
        if {$layer ni [dict get $row layers]} { fail "pin $bit on $layer, table says [dict get $row layers]" }
        switch $edge {
            north { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
            south { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
            east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
            west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
        }
        if {!$on} { fail "pin $bit is not on the $edge edge" }
        if {[dict exists $previous $edge] && $along <= [dict get $previous $edge]} { fail "pin $bit is out of table order on the $edge edge" }
        dict set previous $edge $along
        incr pin_count
    }
}
if {$failures == $before} { pass "$pin_count pins on their edges and layers, in table order" }

# Scan chains: traced from each scan_in bit through SI and QN to a scan_out bit
# The next link of a chain is the SI pin or scan_out port that a net reaches, directly or through the
# buffers and inverter pairs that repair may have put on it.
proc chain_step {net {depth 0}} {
    if {$net eq "NULL" || $depth > 6} { return {} }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inputs {}
        set outputs {}
        foreach other [[$iterm getInst] getITerms] {
            if {[$other isInputSignal]} { lappend inputs $other }
            if {[$other isOutputSignal]} { lappend outputs $other }
        }
        if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[$iterm getInst] isBlock]} continue
        set found [chain_step [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
        if {[llength $found]} { return $found }
    }
    return {}
}

set flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set plain 0
set exclude [expr {[info exists setting(SCAN_EXCLUDE)] ? $setting(SCAN_EXCLUDE) : {}}]
foreach inst $cells {
    if {[regexp {^DFF} [[$inst getMaster] getName]] && [regsub {\$_.*$} [$inst getName] {}] ni $exclude} { incr plain }
}
if {$plain} { fail "$plain flops without scan" }
set stitched 0
foreach flop $flops {
    if {[[$flop findITerm SI] getNet] ne [[$flop findITerm QN] getNet]} { incr stitched }
}
if {$stitched == 0 && [llength $flops]} {
    if {$stage >= 3 && [file tail $::env(CHECK_ODB)] ne "3_1_place_gp_skip_io.odb"} {
        fail "[llength $flops] scan flops, chains not stitched"
    } else {
        pass "[llength $flops] scan flops, chains stitched after global placement"
    }
} else {
    set before $failures
    array set seen {}
    set lengths {}
    set chain 0
    while {[set start [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
        set net [$start getNet]
        set length 0
        while {[llength [set step [chain_step $net]]]} {
            lassign $step kind object
            if {$kind eq "port"} break
            if {[info exists seen([$object getName])]} {
                fail "chain $chain passes [$object getName] twice"
                break
            }
            set seen([$object getName]) 1
            incr length
            set net [[$object findITerm QN] getNet]
        }
        if {$kind ne "port" || $object ne "scan_out\[$chain\]"} { fail "chain $chain from scan_in\[$chain\] does not end at scan_out\[$chain\]" }
        lappend lengths $length
        incr chain
    }
    set covered [array size seen]
    if {$covered != [llength $flops]} { fail "chains cover $covered of [llength $flops] scan flops" }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1000} { fail "a chain is longer than 1,000 flops: $lengths" }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { fail "chains are unbalanced: $lengths" }
    if {$failures == $before} { pass "[llength $lengths] chains of $lengths flops" }
}

if {$failures} {
    puts "FLOORPLAN FAIL $failures problems in [file tail $::env(CHECK_ODB)]"
    exit 1
}
puts "FLOORPLAN PASS [file tail $::env(CHECK_ODB)]"
