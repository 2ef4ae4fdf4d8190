# Gate after the power grid (POST_PDN_TCL): every M2 rail of VDD and VSS must reach a via up to the grid
# within GCU_RAIL_GAP_MAX_UM of any point. A rail fed only from its ends carries its row's current along
# M1 and M2: on top route 9 the first rail beyond each partition edge had no via over 118.8 um and
# sign-off read 12.2% of IR drop there. The stage fails on a longer stretch.
# Standalone on a saved database: RAIL_ODB=file openroad -exit flow/gcu/rail_check.tcl
if {[info exists ::env(RAIL_ODB)]} { read_db $::env(RAIL_ODB) }
set rail_limit [expr {[info exists ::env(GCU_RAIL_GAP_MAX_UM)] ? $::env(GCU_RAIL_GAP_MAX_UM) : 10.8}]
set rail_block [ord::get_db_block]
set rail_dbu [$rail_block getDbUnitsPerMicron]
set rail_failures 0
foreach rail_net {VDD VSS} {
    set net [$rail_block findNet $rail_net]
    if {$net eq "NULL"} { error "rail_check: no net $rail_net" }
    set rails [dict create]
    set vias [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                set name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
                if {[string match -nocase VIA23* $name]} {
                    dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
                continue
            }
            # M2 followpins only: thin and horizontal
            if {[[$box getTechLayer] getName] ne "M2" || [$box getDY] > 0.05 * $rail_dbu} continue
            dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
    }
    if {[dict size $rails] == 0} { error "rail_check: no M2 rails on $rail_net" }
    set longest {0 0 0 0}
    set over 0
    dict for {y segments} $rails {
        set xs [lsort -integer [expr {[dict exists $vias $y] ? [dict get $vias $y] : {}}]]
        foreach segment $segments {
            lassign $segment x0 x1
            set last $x0
            set gap 0
            foreach x [concat $xs $x1] {
                if {$x < $x0 || $x > $x1} continue
                if {$x - $last > $gap} { set gap [expr {$x - $last}] }
                set last $x
            }
            set gap_um [expr {$gap / double($rail_dbu)}]
            if {$gap_um > $rail_limit} {
                incr over
                if {$over <= 5} {
                    puts [format "rail_check: %s rail at y %.3f um, x %.3f to %.3f: %.1f um without a via" \
                        $rail_net [expr {$y / double($rail_dbu)}] [expr {$x0 / double($rail_dbu)}] [expr {$x1 / double($rail_dbu)}] $gap_um]
                }
            }
            if {$gap_um > [lindex $longest 0]} { set longest [list $gap_um $y $x0 $x1] }
        }
    }
    puts [format "rail_check: %s, %d rail segments, longest stretch without a via %.1f um (limit %.1f), %d over" \
        $rail_net [llength [concat {*}[dict values $rails]]] [lindex $longest 0] $rail_limit $over]
    incr rail_failures $over
}
if {$rail_failures > 0} { error "rail_check: $rail_failures rail segments without a via over $rail_limit um" }
