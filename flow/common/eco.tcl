# ECO on a routed level: slew, capacitance, setup and hold repair against the flow's own extraction
# of the final layout, then an incremental route of the nets that changed.
#
# Runs through ORFS's 'run' target in the variant 'eco', so that the corners, libraries and layer RC are
# the flow's own. It reads the base variant's 6_final.odb, .sdc and .spef and writes 6_1_fill.odb and
# 6_1_fill.sdc of the eco variant, from which 'do-6_report do-gds' make the final layout.
#
# ECO_ROUTE=incremental keeps every wire but those of the nets whose pins changed and of the cells beside
# a changed cell (the pin access of a cell depends on its neighbours: an ECO route that kept those wires
# stopped with DRT-1231 on an untouched flop's scan input). ECO_ROUTE=full destroys every signal wire and
# keeps the placement; the Makefile runs it when the incremental route fails.
#
# The repaired database is written as 6_0_eco_routable.odb just before the detailed route. A route that
# stops on a pin without an access point (DRT-1231) adds that cell to 6_0_eco_access.txt, leaves the
# mark 6_0_eco_retry and fails; the Makefile then runs this script again with ECO_RESUME=1, which reads
# 6_0_eco_routable.odb, destroys the wires of the listed cells' nets and their neighbours' as well and
# routes in a fresh session. With ECO_ROUTE=full as well, the resumed session destroys every signal wire
# of the repaired database instead, so that the repair is not run a second time. A second route in the
# same session, tried on top route 9 (top ECO 4), began with seven times the first one's violations, so
# each retry starts a new session.

foreach name {ECO_BASE ECO_ROUTE ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN} {
    if {![info exists ::env($name)]} { error "eco: $name is not set" }
}
source $::env(SCRIPTS_DIR)/load.tcl
set base $::env(ECO_BASE)
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) eq "1"}]
set routable $::env(RESULTS_DIR)/6_0_eco_routable.odb
set access_list $::env(RESULTS_DIR)/6_0_eco_access.txt
set retry_mark $::env(RESULTS_DIR)/6_0_eco_retry
set eco_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
file delete -force $retry_mark
if {$resume} {
    if {![file exists $routable] || ![file exists $eco_sdc]
        || ($::env(ECO_ROUTE) ne "full" && ![file exists $access_list])} {
        error "eco: ECO_RESUME=1 needs $routable, $eco_sdc and, unless ECO_ROUTE=full, $access_list\
            from a route that stopped on DRT-1231"
    }
    load_design 6_0_eco_routable.odb 6_0_eco.sdc
} else {
    file delete -force $routable $access_list $eco_sdc
    load_design $base/6_final.odb $base/6_final.sdc
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# Reach of a changed cell's neighbours: two sites across and one row up or down, or ECO_REACH_UM across
# and the rows that it spans up or down. On a copy of the partition the incremental route of one repair
# stopped on DRT-1231 in its second iteration with the first (at the same pin in a fresh session, a
# session later), and routed clean with a reach of 5 um.
set site [[lindex [$block getRows] 0] getSite]
set reach_x [expr {2 * [$site getWidth]}]
set reach_y [$site getHeight]
if {[info exists ::env(ECO_REACH_UM)]} {
    set reach_x [expr {round($::env(ECO_REACH_UM) * [$block getDbUnitsPerMicron])}]
    set reach_y [expr {int(ceil(double($reach_x) / [$site getHeight])) * [$site getHeight]}]
}

namespace eval eco {}
# Wires of the nets of the cells within reach of a cell, to be routed again
proc eco::destroy_near {block inst reach_x reach_y} {
    set box [$inst getBBox]
    set near [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    set count 0
    foreach other [$block getInsts] {
        set obox [$other getBBox]
        if {[$obox xMax] < [lindex $near 0] || [$obox xMin] > [lindex $near 2] \
            || [$obox yMax] < [lindex $near 1] || [$obox yMin] > [lindex $near 3]} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr count }
        }
    }
    return $count
}

if {!$resume} {
    # Parasitics: the flow's extraction of 6_final for every corner, or with ECO_SPEF_DIR the sign-off
    # command's own extraction, one file a corner as ECO_SPEF_CORNERS pairs them (slow:SS fast:FF).
    if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
        foreach pair $::env(ECO_SPEF_CORNERS) {
            lassign [split $pair :] corner name
            set spef $::env(ECO_SPEF_DIR)/$name.spef
            if {![file exists $spef]} { error "eco: no $spef" }
            read_spef -corner $corner $spef
            puts "eco: $corner parasitics from $spef"
        }
    } else {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/$base/6_final.spef
        }
    }
    set_dont_use $::env(DONT_USE_CELLS)
    source $::env(SETUP_DIR)/margins.tcl

    proc eco::pins_of {net} {
        set pins {}
        foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
        return [lsort $pins]
    }

    # State before the repair: each cell's master and place, each signal net's pins
    set before_cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        dict set before_cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set before_nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set before_nets [$net getName] [eco::pins_of $net]
    }

    remove_fillers
    global_route -start_incremental

    # Level's own edits and constraints ahead of the repair. They come after the state above is taken and
    # the incremental global route has begun, so that cells they add are legalized and their nets routed.
    if {[info exists ::env(ECO_EDIT_TCL)]} {
        source $::env(ECO_EDIT_TCL)
    }

    puts "eco: before repair"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators -format end

    # Clock nets with slow sinks
    # repair_design leaves clock nets alone, and the tree builder drove some far-spread leaves with one
    # small buffer. The driver of a clock net with a register over ECO_CLOCK_SLEW_PS at the slow corner
    # takes the next size up; the whole leaf moves together, so its skew stays. Nets that drive only
    # buffers and gates are left alone, because a faster driver there would move a whole unit's clock.
    if {[info exists ::env(ECO_CLOCK_SLEW_PS)]} {
        set clock_sizes {
            BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L
            BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
            BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
            BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
            ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx4_ASAP7_75t_R
        }
        set resized 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver NULL
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                    continue
                }
                set master [[$iterm getInst] getMaster]
                if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set slew [get_property $pin slew_max]
                if {$slew > $worst} { set worst $slew }
            }
            if {$driver eq "NULL" || $worst <= $::env(ECO_CLOCK_SLEW_PS)} continue
            set master [[$driver getMaster] getName]
            if {![dict exists $clock_sizes $master]} {
                puts "eco: clock net [$net getName] at [format %.1f $worst] ps, driver [$driver getName] ($master) not resized"
                continue
            }
            set bigger [dict get $clock_sizes $master]
            replace_cell [$driver getName] $bigger
            puts "eco: clock net [$net getName] at [format %.1f $worst] ps, [$driver getName] $master -> $bigger"
            incr resized
        }
        puts "eco: $resized clock drivers resized"
    }
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    # No buffer removal: on a routed layout it only moves wires, and on top route 9 it crashed the repair
    # (SIGSEGV in the resizer's unbuffer move).
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # Only new and resized cells move: the rest are locked around legalization and given back their status
    set locked {}
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
            lappend locked [list $inst [$inst getPlacementStatus]]
            $inst setPlacementStatus LOCKED
        } else {
            lappend changed_cells $inst
        }
    }
    detailed_placement
    foreach pair $locked { [lindex $pair 0] setPlacementStatus [lindex $pair 1] }
    check_placement
    puts "eco: [llength $changed_cells] cells new or resized, [expr {[dict size $before_cells] - [llength $locked]}] changed or removed"

    # Nets to route again
    set reroute [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco::pins_of $net]} {
            dict set reroute $name $net
        }
    }
    set changed_nets [dict size $reroute]
    if {$::env(ECO_ROUTE) eq "full"} {
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            dict set reroute [$net getName] $net
        }
    } elseif {$::env(ECO_ROUTE) eq "incremental"} {
        # Cells within reach of a changed cell
        set boxes {}
        foreach inst $changed_cells {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
                [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
        }
        set rows [dict create]
        foreach box $boxes {
            for {set y [lindex $box 1]} {$y <= [lindex $box 3] + $reach_y} {incr y $reach_y} {
                dict lappend rows [expr {$y / $reach_y}] $box
            }
        }
        set neighbours 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            set row [expr {[$box yMin] / $reach_y}]
            if {![dict exists $rows $row]} continue
            foreach near [dict get $rows $row] {
                lassign $near x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    incr neighbours
                    foreach iterm [$inst getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                        dict set reroute [$net getName] $net
                    }
                    break
                }
            }
        }
        puts "eco: $neighbours cells beside a changed cell"
    } else {
        error "eco: ECO_ROUTE is '$::env(ECO_ROUTE)', not incremental or full"
    }
    set destroyed 0
    dict for {name net} $reroute {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: $changed_nets nets changed, wires of $destroyed nets destroyed ($::env(ECO_ROUTE))"

    write_sdc -no_timestamp $eco_sdc
    global_route -end_incremental -allow_congestion
    set route [expr {$destroyed > 0 || [llength $changed_cells] > 0}]
} elseif {$::env(ECO_ROUTE) eq "full"} {
    # A fresh session on the repaired database of a route that stopped on DRT-1231: every signal wire
    # is destroyed and the placement kept.
    global_route -start_incremental
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: resumed on the repaired database, wires of $destroyed nets destroyed (full)"
    global_route -end_incremental -allow_congestion
    set route 1
} else {
    # A fresh session on the repaired database of a route that stopped on DRT-1231: the listed cells'
    # nets and their neighbours' lose their wires too.
    global_route -start_incremental
    set stream [open $access_list]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set more 0
    foreach name $names {
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: $name from $access_list is not in the design" }
        incr more [eco::destroy_near $block $inst $reach_x $reach_y]
    }
    set names [lsearch -all -inline -not -exact $names ""]
    puts "eco: resumed on [llength $names] cells without pin access ([join $names {, }]):\
        wires of $more more nets destroyed"
    global_route -end_incremental -allow_congestion
    set route 1
}

if {!$route} {
    # Nothing to repair: the routing stays as it was
    puts "eco: no cell or net changed, no detailed routing"
} else {
    orfs_write_db $routable
    # A pin that loses its access point (DRT-1231) stops the route. The router names the pin in its log,
    # not in the error, so the route's log is kept and read.
    set route_log $::env(REPORTS_DIR)/eco_route[expr {$resume ? "_resumed" : ""}].log
    # tee runs its command's words as given, without substitution: the command is built as a list.
    set route_command [list detailed_route -droute_end_iter 30 -verbose 1 \
        -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
    if {[info exists ::env(ECO_ROUTE_ARGS)]} { lappend route_command {*}$::env(ECO_ROUTE_ARGS) }
    if {[catch {tee -file $route_log $route_command} err]} {
        set stream [open $route_log]
        set text [read $stream]
        close $stream
        if {![regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $text -> pin_inst]} {
            error "eco: detailed routing stopped: $err"
        }
        # The log names the cell as the database does, with its bus brackets escaped
        if {[$block findInst $pin_inst] eq "NULL"} {
            error "eco: detailed routing stopped on $pin_inst, which is not in the design: $err"
        }
        set stream [open $access_list a]
        puts $stream $pin_inst
        close $stream
        close [open $retry_mark w]
        error "eco: detailed routing stopped on $pin_inst without pin access (DRT-1231); listed in\
            $access_list for a fresh session with ECO_RESUME=1"
    }
    set violations [detailed_route_num_drvs]
    puts "eco: detailed routing ends with $violations violations"
    if {$violations > 0} { error "eco: detailed routing left $violations violations" }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The constraints as the ECO timed them, with the level's edits (ECO_EDIT_TCL)
file copy -force $eco_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

estimate_parasitics -global_routing
puts "eco: after repair (global-route estimate; the final report extracts the layout)"
report_worst_slack -max
report_worst_slack -min
