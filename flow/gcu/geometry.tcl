# Die and partition positions, derived from the partition outline
# Floorplan, partition placement, grid and placement guides all read this one result.

namespace eval gcu {}

proc gcu::um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc gcu::dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Partition columns sit on a grid of 0.432 um, a common multiple of the M3 and M5 track pitches and the
# site width, so that every partition pin lands on a top-level track. Rows of partitions snap to the
# row height. Returned figures are in dbu.
proc gcu::geometry {} {
    set db [ord::get_db]
    set master [$db findMaster lbank]
    if {$master eq "NULL"} { error "geometry: no lbank master is loaded" }
    set width [$master getWidth]
    set height [$master getHeight]

    set column_grid [gcu::dbu 0.432]
    set row_grid [gcu::dbu 0.27]
    set spine [gcu::dbu $::env(GCU_SPINE_UM)]
    set edge [gcu::dbu $::env(GCU_EDGE_UM)]
    set channel_max [gcu::dbu $::env(GCU_CHANNEL_MAX_UM)]

    # Die height from two rows and the spine, die width from the aspect ratio
    set south_y [expr {int(ceil(double($edge) / $row_grid)) * $row_grid}]
    set north_y [expr {int(ceil(double($south_y + $height + $spine) / $row_grid)) * $row_grid}]
    set die_height [expr {$north_y + $height + $south_y}]

    # W = 4w + 5c at the aspect ratio, with every channel kept under the limit after snapping
    set channel [expr {($::env(GCU_ASPECT) * $die_height - 4 * $width) / 5.0}]
    set channel [expr {min($channel, $channel_max - $column_grid)}]
    if {$channel < [gcu::dbu 4.0]} {
        error [format "geometry: a %.2f um partition leaves %.2f um channels at 1.5:1" [gcu::um $width] [gcu::um $channel]]
    }
    set pitch [expr {int(ceil(double($width + $channel) / $column_grid)) * $column_grid}]
    set west_x [expr {int(ceil($channel / $column_grid)) * $column_grid}]
    set die_width [expr {2 * $west_x + 3 * $pitch + $width}]

    set columns {}
    for {set column 0} {$column < 4} {incr column} {
        lappend columns [expr {$west_x + $column * $pitch}]
    }
    return [dict create \
        width $width height $height \
        die_width $die_width die_height $die_height \
        columns $columns south_y $south_y north_y $north_y \
        spine_low [expr {$south_y + $height}] spine_high $north_y \
        channel [expr {$pitch - $width}] edge_channel $west_x]
}

# Bank b sits in column b mod 4, west to east, banks 0 to 3 in the south row. The return merge ORs banks c
# and c + 4 first, so each pair faces across the spine and its OR sits between them.
proc gcu::bank_place {geometry bank} {
    set x [lindex [dict get $geometry columns] [expr {$bank % 4}]]
    if {$bank < 4} {
        return [list $x [dict get $geometry south_y] R0]
    }
    return [list $x [dict get $geometry north_y] MX]
}
