# SRAMs in two stacks of two on the side edges, pin edges facing the central column
# Fill beat 0 writes SRAMs 0 and 1 and beat 1 writes SRAMs 2 and 3 from the same halves of the fill
# register, so SRAMs 0 and 2 share fill_data[255:0] and stack in the west, SRAMs 1 and 3 in the east.
# The kit's pins are on the west edge of the macro, with the read data in its lowest 12 um and the write
# data above. The west stack is mirrored about y to face east. The lower SRAMs are also mirrored about x,
# so that all four read windows meet in the middle of the column, where the word select takes the line.
# Unturned, the lower read data sat at the bottom edge and every bit of it crossed the column twice.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend srams $inst }
}
if {[llength $srams] != 4} { error "macros: expected four fakeram7_64x256, found [llength $srams]" }

proc sram_by_index {srams index} {
    foreach inst $srams {
        if {[regexp "u_ram$index\$" [$inst getName]]} { return $inst }
    }
    error "macros: no SRAM instance ending in u_ram$index"
}

# Centre of an SRAM's first signal pin, in y
proc sram_pin_center {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    error "macros: [$inst getName] has no signal pin"
}

set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]

set width [[[lindex $srams 0] getMaster] getWidth]
set height [[[lindex $srams 0] getMaster] getHeight]
set placements [list \
    0 [list [$core xMin]            [expr {[$core yMin] + $height}] MY] \
    2 [list [$core xMin]            [$core yMin]                    R180] \
    1 [list [expr {[$core xMax] - $width}] [expr {[$core yMin] + $height}] R0] \
    3 [list [expr {[$core xMax] - $width}] [$core yMin]             MX]]
foreach {index placement} $placements {
    lassign $placement x y orient
    set inst [sram_by_index $srams $index]
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -orientation $orient -exact

    # Every M4 track of a read or write window is a pin, so a pin between two tracks can only be left by a
    # via, and a window of such vias breaks the V4 and M5 spacing rules. The SRAM moves up onto the grid.
    set offset [expr {([sram_pin_center $inst] - $m4_origin) % $m4_pitch}]
    if {$offset} {
        set y [expr {$y + $m4_pitch - $offset}]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] origin_x origin_y
        $inst setLocation $origin_x [expr {$origin_y + $m4_pitch - $offset}]
    }
    if {([sram_pin_center $inst] - $m4_origin) % $m4_pitch} { error "macros: [$inst getName] pins are off the M4 tracks" }
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient"
}

# Band density
# The pins pull every port register into the band, which global placement then fills to 80 to 90%, and
# detailed placement could not legalize 41 output registers there with an 8 um band. A partial blockage
# caps the band's density so that the rest stay at the top of the column.
if {[info exists ::env(LBANK_BAND_DENSITY)] && $::env(LBANK_BAND_DENSITY) ne ""} {
    set band_bottom [expr {[$core yMin] + 2 * $height + round($::env(LBANK_MACRO_HALO_UM) * $dbu)}]
    set band [list [expr {double([$core xMin]) / $dbu}] [expr {double($band_bottom) / $dbu}] \
        [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
    create_blockage -region $band -max_density $::env(LBANK_BAND_DENSITY)
    puts "macros: band $band held to $::env(LBANK_BAND_DENSITY)% density"
}
