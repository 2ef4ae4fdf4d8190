# Bump feed points on the M9 straps, for the IR-drop sources of sign-off
# Each rail has flip-chip bumps on a 50 um grid, VSS offset from VDD by half a pitch in x and y, with
# the VDD grid centred on the die. A bump is a 16 um pad, so it feeds every strap of its net under
# the pad, at three heights along it, rather than one point, which would overstate the drop.
# Reads BUMPS_ODB, writes the sign-off lines to BUMPS_OUT.
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 50.0
set pad 16.0
set heights {-6.0 0.0 6.0}

set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]

proc straps {block net_name layer_name} {
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    if {![llength $found]} { error "bumps: no $layer_name straps on $net_name" }
    return $found
}

# Bump centres of one rail, with the pad inside the die
proc centres {first_x first_y pitch pad width height} {
    set found {}
    set x0 [expr {$first_x - $pitch * floor(($first_x - $pad / 2) / $pitch)}]
    set y0 [expr {$first_y - $pitch * floor(($first_y - $pad / 2) / $pitch)}]
    for {set x $x0} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
        for {set y $y0} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
            lappend found [list $x $y]
        }
    }
    return $found
}

set stream [open $::env(BUMPS_OUT) w]
puts $stream [format "# Bump feed points, %.3f x %.3f um die, %.0f um pitch per rail, %.0f um pads" $width $height $pitch $pad]
dict set offset VDD 0.0
dict set offset VSS [expr {$pitch / 2}]
foreach net {VDD VSS} {
    set shift [dict get $offset $net]
    set bumps [centres [expr {$width / 2 + $shift}] [expr {$height / 2 + $shift}] $pitch $pad $width $height]
    set points {}
    foreach bump $bumps {
        lassign $bump bx by
        set fed 0
        foreach strap [straps $block $net M9] {
            lassign $strap x low high
            if {abs($x - $bx) > $pad / 2} continue
            foreach dy $heights {
                set y [expr {$by + $dy}]
                if {$y < $low || $y > $high} continue
                lappend points [format {["M9", %.3f, %.3f]} $x $y]
                incr fed
            }
        }
        if {!$fed} { error "bumps: no $net strap under the bump at $bx $by" }
    }
    puts $stream "# $net: [llength $bumps] bumps"
    puts $stream "sources.$net = \[[join $points {, }]\]"
    puts "bumps: $net [llength $bumps] bumps, [llength $points] feed points"
}
close $stream
