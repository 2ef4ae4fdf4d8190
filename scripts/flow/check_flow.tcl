# Flow gates for CI on a placed database and one mode's SDC
# CHECK_ODB=... CHECK_SDC=... openroad -no_init -exit scripts/flow/check_flow.tcl
# Fails on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an
# unconnected supply pin.

set failures 0
proc fail {message} {
    puts "CHECK FAIL $message"
    incr ::failures
}

foreach name {CHECK_ODB CHECK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "CHECK FAIL $name is not set or not readable"
        exit 1
    }
}

# Slow corner of the kit, every flavour, and the SRAM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The sequential cells come from the set-up's copy, in which a clock gate held open by scan_en passes
# its clock as it does at sign-off.
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $kit/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {[string match *FAKE* $lib]} continue
        if {[string match *_SEQ_* $lib]} { set lib $::env(SETUP_DIR)/liberty/[file tail $lib] }
        read_liberty $lib
    }
}
read_liberty $kit/fakeram7_64x256.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Constraints
# Every name or pattern that the SDC queries must find something, so the queries are wrapped while it
# is read and each pattern is tried alone.
namespace eval query {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::query::$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        set found [::query::COMMAND {*}$args]
        if {![llength $patterns] && ![llength $found]} { fail "constraint matches nothing: COMMAND $args" }
        foreach pattern $patterns {
            if {![llength [::query::COMMAND -quiet {*}$options $pattern]]} { fail "constraint matches nothing: COMMAND $pattern" }
        }
        return $found
    }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} { fail "SDC: $message" }
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::query::$command ::$command
}

# check_setup returns 1 when it finds nothing
if {![check_setup -verbose -unconstrained_endpoints]} { fail "unconstrained endpoints" }
if {![check_setup -verbose]} { fail "check_setup reports problems" }

# Macros
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supplies
# Every supply pin of every instance sits on a supply net, and each net forms one grid with its pins.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open
            if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open} { fail "$open supply pins are not on a supply net" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} { fail "grid [$net getName]: $message" }
}

if {$failures} {
    puts "CHECK FAIL $failures problems in [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]"
    exit 1
}
puts "CHECK PASS [file tail $::env(CHECK_ODB)] with [file tail $::env(CHECK_SDC)]: [llength $macros] macros, supplies connected, all endpoints constrained"
