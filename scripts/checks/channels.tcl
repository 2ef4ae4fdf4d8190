# Channel widths around the partitions on the top's final (or placed) database
# CHECK_ODB=build/flow/gcu/results/asap7/gcu/base/6_final.odb openroad -no_init -no_splash -exit scripts/checks/channels.tcl

set name channels
proc fail {message} {
    puts "CHECK FAIL $::name: $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB is not set" }
if {![file readable $::env(CHECK_ODB)]} { fail "$::env(CHECK_ODB) is not readable" }
if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "cannot read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no design" }
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Partition instances and the edge that carries their pins
# The pin edge faces the spine, which is top logic and not a channel, so it is not measured.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lbank"} continue
    if {![$inst isPlaced]} { fail "[$inst getName] is not placed" }
    set box [$inst getBBox]
    array set pins {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set distance [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        incr pins($nearest)
    }
    set pin_edge [lindex [lsort -stride 2 -index 1 -integer -decreasing [array get pins]] 0]
    if {!$pins($pin_edge)} { fail "[$inst getName] has no placed signal pins" }
    lappend partitions [list [$inst getName] $box $pin_edge]
}
if {[llength $partitions] != 8} { fail "[llength $partitions] lbank instances, the specification has 8" }

# Gap from each other edge to the facing partition, or to the die edge where none faces it
proc overlaps {low1 high1 low2 high2} { expr {$low1 < $high2 && $low2 < $high1} }
set widest 0
set widest_at ""
set narrowest ""
foreach partition $partitions {
    lassign $partition inst box pin_edge
    foreach edge {west east south north} {
        if {$edge eq $pin_edge} continue
        switch $edge {
            west  { set gap [expr {[$box xMin] - [$die xMin]}] }
            east  { set gap [expr {[$die xMax] - [$box xMax]}] }
            south { set gap [expr {[$box yMin] - [$die yMin]}] }
            north { set gap [expr {[$die yMax] - [$box yMax]}] }
        }
        set facing "die edge"
        foreach other $partitions {
            lassign $other other_inst other_box
            if {$other_inst eq $inst} continue
            set across_x [overlaps [$box yMin] [$box yMax] [$other_box yMin] [$other_box yMax]]
            set across_y [overlaps [$box xMin] [$box xMax] [$other_box xMin] [$other_box xMax]]
            switch $edge {
                west  { set distance [expr {$across_x && [$other_box xMax] <= [$box xMin] ? [$box xMin] - [$other_box xMax] : -1}] }
                east  { set distance [expr {$across_x && [$other_box xMin] >= [$box xMax] ? [$other_box xMin] - [$box xMax] : -1}] }
                south { set distance [expr {$across_y && [$other_box yMax] <= [$box yMin] ? [$box yMin] - [$other_box yMax] : -1}] }
                north { set distance [expr {$across_y && [$other_box yMin] >= [$box yMax] ? [$other_box yMin] - [$box yMax] : -1}] }
            }
            if {$distance >= 0 && $distance <= $gap} {
                set gap $distance
                set facing $other_inst
            }
        }
        set width [expr {double($gap) / $dbu}]
        if {$width > $widest} {
            set widest $width
            set widest_at "$inst $edge to $facing"
        }
        if {$narrowest eq "" || $width < $narrowest} { set narrowest $width }
    }
}

set figure [format "widest %.2f um (%s), narrowest %.2f um, %d partitions in %s (12 um)" \
    $widest $widest_at $narrowest [llength $partitions] [file tail $::env(CHECK_ODB)]]
if {$widest > 12.0} { fail $figure }
puts "CHECK PASS $name: $figure"
