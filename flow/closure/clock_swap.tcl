# Clock drivers of the plan of scripts/checks/clock_slew.tcl swapped on a routed layout
# A swap is taken only where the new cell has the old one's size and the same pin shapes, so that every
# wire stays connected as it was routed.
foreach name {CLOCK_BASE_ODB CLOCK_PLAN CLOCK_OUT_ODB} {
    if {![info exists ::env($name)]} { error "clock_swap: $name is not set" }
}
read_db $::env(CLOCK_BASE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

set stream [open $::env(CLOCK_PLAN)]
set lines [lsearch -all -inline -not -exact [split [string trim [read $stream]] \n] {}]
close $stream
foreach line $lines {
    lassign $line name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock_swap: $name is not in the design" }
    set master [$inst getMaster]
    if {[$master getName] ne $before} { error "clock_swap: $name is [$master getName], not $before as planned" }
    set faster [$db findMaster $after]
    if {$faster eq "NULL"} { error "clock_swap: no cell $after" }
    if {[$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]
        || [pin_shapes $faster] ne [pin_shapes $master]} {
        error "clock_swap: $after is not drawn as $before"
    }
    if {![$inst swapMaster $faster]} { error "clock_swap: $name cannot take $after" }
    puts "clock_swap: $name $before -> $after"
}
puts "clock_swap: [llength $lines] clock drivers swapped from $::env(CLOCK_PLAN)"
write_db $::env(CLOCK_OUT_ODB)
