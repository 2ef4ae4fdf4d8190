# Clock slew at the registers' clock pins of a routed level at one corner, against a limit
# CLOCK_ODB, CLOCK_SDC, CLOCK_SPEF, CLOCK_CORNER (TT, SS or FF), CLOCK_LIMIT_PS, CLOCK_EXTRA_LIBS (macro
# views at that corner); with CLOCK_TARGET_PS and CLOCK_PLAN, the drivers of nets with a pin over the
# target take a faster threshold voltage until it is met, and the swapped drivers are written to CLOCK_PLAN.

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_SPEF CLOCK_CORNER CLOCK_LIMIT_PS CLOCK_EXTRA_LIBS} {
    if {![info exists ::env($name)]} {
        puts "CHECK FAIL clock_slew: $name is not set"
        exit 1
    }
}
set corner $::env(CLOCK_CORNER)
set limit $::env(CLOCK_LIMIT_PS)

# Libraries
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {R L SL} {
    foreach lib [lsort [glob -nocomplain $kit/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} { lappend libs $lib }
    }
}
if {[llength $libs] == 0} {
    puts "CHECK FAIL clock_slew: no cell library for corner $corner in $kit"
    exit 1
}
lappend libs {*}$::env(CLOCK_EXTRA_LIBS)
foreach file [list {*}$libs $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_SPEF)] {
    if {![file readable $file]} {
        puts "CHECK FAIL clock_slew: cannot read $file"
        exit 1
    }
}
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Register clock pins
# Flops and latches; a hardened partition's or an SRAM's clock pin is the macro's own.
set pins {}
foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock]} { lappend pins $pin }
}
if {[llength $pins] == 0} {
    puts "CHECK FAIL clock_slew: no register clock pin in $::env(CLOCK_ODB)"
    exit 1
}

# Every net to those pins must carry extracted parasitics, or its slew is a guess
set unannotated [sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }]
set clock_drivers [dict create]
foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set clock_drivers [get_full_name $driver] 1
    }
    foreach port [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        dict set clock_drivers [get_full_name $port] 1
    }
}
set missing 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {[dict exists $clock_drivers $name]} { incr missing }
}
if {$missing > 0} {
    puts "CHECK FAIL clock_slew: $missing clock nets to register pins have no parasitics in $::env(CLOCK_SPEF)"
    exit 1
}

proc worst_pins {pins} {
    set rows {}
    foreach pin $pins { lappend rows [list [expr {[get_property $pin slew_max] * 1.0}] $pin] }
    return [lsort -real -decreasing -index 0 $rows]
}

# Plan: drivers swapped to a faster threshold voltage, one step at a time
# The kit draws each cell alike in every threshold voltage, so a swap changes no wire and the layout's
# parasitics stay as read. A net whose driver is already SLVT stays over the target, and the plan fails.
if {[info exists ::env(CLOCK_TARGET_PS)] && [info exists ::env(CLOCK_PLAN)]} {
    set target $::env(CLOCK_TARGET_PS)
    set ladder {R L SL}
    set plan [dict create]
    for {set round 1} {$round < [llength $ladder]} {incr round} {
        set over [dict create]
        foreach row [worst_pins $pins] {
            lassign $row slew pin
            if {$slew <= $target} break
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} continue
            set name [get_full_name [$driver instance]]
            if {![dict exists $over $name]} { dict set over $name [list $slew [get_full_name $pin] [$driver instance]] }
        }
        if {[dict size $over] == 0} break
        set swapped 0
        dict for {name worst} $over {
            set inst [lindex $worst 2]
            set master [get_property $inst ref_name]
            set faster ""
            if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
                set next [lindex $ladder [expr {[lsearch -exact $ladder $vt] + 1}]]
                if {$next ne "" && [get_lib_cells -quiet $base$next] ne ""} { set faster $base$next }
            }
            if {$faster eq ""} {
                puts "clock_slew: [lindex $worst 1] at [format %.2f [lindex $worst 0]] ps, driver $name ($master) has no faster threshold voltage"
                continue
            }
            replace_cell $inst [get_lib_cells $faster]
            set db_name [[sta::sta_to_db_inst $inst] getName]
            if {![dict exists $plan $db_name]} { dict set plan $db_name [list $master $faster] }
            dict set plan $db_name [list [lindex [dict get $plan $db_name] 0] $faster]
            puts "clock_slew: [lindex $worst 1] at [format %.2f [lindex $worst 0]] ps, $name $master -> $faster"
            incr swapped
        }
        if {$swapped == 0} break
    }
    set stream [open $::env(CLOCK_PLAN) w]
    dict for {name sizes} $plan { puts $stream [list $name {*}$sizes] }
    close $stream
    set rows [worst_pins $pins]
    lassign [lindex $rows 0] worst pin
    if {$worst > $target} {
        puts "CHECK FAIL clock_slew: plan leaves [get_full_name $pin] at [format %.2f $worst] ps,\
            over the target of $target ps at $corner ([dict size $plan] drivers swapped)"
        exit 1
    }
    puts "clock_slew: plan of [dict size $plan] drivers in $::env(CLOCK_PLAN), worst pin\
        [get_full_name $pin] at [format %.2f $worst] ps against a target of $target ps at $corner"
}

# Verdict
set rows [worst_pins $pins]
set over 0
foreach row $rows {
    if {[lindex $row 0] > $limit} { incr over }
}
lassign [lindex $rows 0] worst pin
foreach row [lrange $rows 0 4] {
    puts "clock_slew: [format %.2f [lindex $row 0]] ps [get_full_name [lindex $row 1]]"
}
if {$over > 0} {
    puts "CHECK FAIL clock_slew: $over of [llength $pins] register clock pins over $limit ps at $corner,\
        worst [format %.2f $worst] ps at [get_full_name $pin]"
    exit 1
}
puts "CHECK PASS clock_slew: worst [format %.2f $worst] ps at [get_full_name $pin] at $corner,\
    [llength $pins] register clock pins at most $limit ps"
