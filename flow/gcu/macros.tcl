# Eight lbank partitions in two rows of four, pin edges facing the spine
# The partition's pins are on its north edge, so the south row stands upright (R0) and the north row is
# mirrored about the x axis (MX).
source $::env(FLOW_GCU)/geometry.tcl

set block [ord::get_db_block]
set geometry [gcu::geometry]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lbank"} continue
    if {![regexp {u_bank(\d+)$} [$inst getName] -> bank]} { error "macros: unexpected lbank instance [$inst getName]" }
    dict set banks $bank $inst
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "macros: expected u_bank0 to u_bank7, found [lsort [dict keys $banks]]"
}

dict for {bank inst} $banks {
    lassign [gcu::bank_place $geometry $bank] x y orient
    place_macro -macro_name [$inst getName] -location [list [gcu::um $x] [gcu::um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s at %.3f %.3f %s" [$inst getName] [gcu::um $x] [gcu::um $y] $orient]
}

# Every signal pin of every partition must sit on a track of its layer
set off_track 0
dict for {bank inst} $banks {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} { error "macros: [$inst getName]/[$mterm getName] is on [$layer getName]" }
        set tracks [[$block findTrackGrid $layer] getGridX]
        set origin [lindex $tracks 0]
        set step [expr {[lindex $tracks 1] - $origin}]
        set box [$iterm getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($center - $origin) % $step != 0} {
            incr off_track
            if {$off_track <= 5} { puts "macros: [$inst getName]/[$mterm getName] off the [$layer getName] tracks at [gcu::um $center]" }
        }
    }
}
if {$off_track} { error "macros: $off_track partition pins are off track" }
puts "macros: every partition pin is on a track"
