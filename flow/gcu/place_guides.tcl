# Placement margin and guides
# Most units find their place along the spine from their ports and the partitions they feed. Three groups are
# held in boxes at the middle of the spine:
# - the arbiter with the eight queue mirrors, because the grant and its replay close a one-cycle loop
#   through all of them, while their registered outputs toward the partitions have 60% of the cycle;
# - the fill path's control (every cell of the fill unit but its 512-bit data register), because its
#   identifier check reads the slot state in the middle and feeds the mirrors, while left alone it follows
#   the data register to the west edge;
# - the register block at the foot of the middle channel, where the control port and the clocks come down
#   from the north edge. Left alone it climbs the channel toward its AXI pins and takes the tracks that
#   those pins, the partitions' scan chains and the clocks need.
source $::env(FLOW_COMMON)/margins.tcl
source $::env(FLOW_GCU)/geometry.tcl
margin::apply place

set block [ord::get_db_block]
set geometry [gcu::geometry]

proc gcu::cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# Instances whose names match one of the patterns and none of the exclusions
proc gcu::members {patterns {exclusions {}}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set take 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set take 1 } }
        foreach pattern $exclusions { if {[string match $pattern $name]} { set take 0 } }
        if {$take} { lappend found $inst }
    }
    if {![llength $found]} { error "guide: nothing matches $patterns" }
    return $found
}

# A box snapped to whole sites and rows, or the legalizer leaves cells across its edge
proc gcu::guide {name members x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set origin_x [[$block getCoreArea] xMin]
    set origin_y [[$block getCoreArea] yMin]
    set x0 [expr {$origin_x + int(ceil(double($x0 - $origin_x) / $site_width)) * $site_width}]
    set x1 [expr {$origin_x + int(floor(double($x1 - $origin_x) / $site_width)) * $site_width}]
    set y0 [expr {$origin_y + int(ceil(double($y0 - $origin_y) / $row_height)) * $row_height}]
    set y1 [expr {$origin_y + int(floor(double($y1 - $origin_y) / $row_height)) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $members { $group addInst $inst }
    set utilization [expr {100.0 * [gcu::cell_area $members] / (double($x1 - $x0) * ($y1 - $y0))}]
    puts [format "guide: %s holds %d instances in %.1f x %.1f um at (%.1f, %.1f), %.0f%% full" $name [llength $members] \
        [gcu::um [expr {$x1 - $x0}]] [gcu::um [expr {$y1 - $y0}]] [gcu::um $x0] [gcu::um $y0] $utilization]
}

set halo [gcu::dbu $::env(GCU_MACRO_HALO_UM)]
set middle [expr {[dict get $geometry die_width] / 2}]
set spine_low [expr {[dict get $geometry spine_low] + $halo}]
set spine_high [expr {[dict get $geometry spine_high] - $halo}]

# Register block at the foot of the middle channel, at a quarter density
set regs [gcu::members u_regs/*]
set width [gcu::dbu 24.0]
set regs_low [expr {$spine_high - int(ceil([gcu::cell_area $regs] / 0.25 / $width))}]
gcu::guide regs $regs [expr {$middle - $width / 2}] $regs_low [expr {$middle + $width / 2}] $spine_high

# Arbiter, queue mirrors and fill control below it, across the rest of the spine's height at 45%
set loop [gcu::members {u_core/u_arbiter/* u_core/g_bank*.u_mirror/* u_core/u_fill/*} {u_core/u_fill/p1_data*}]
set height [expr {$regs_low - $spine_low}]
set width [expr {int(ceil([gcu::cell_area $loop] / 0.45 / $height))}]
gcu::guide arbiter $loop [expr {$middle - $width / 2}] $spine_low [expr {$middle + $width / 2}] $regs_low
