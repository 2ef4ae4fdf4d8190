# Share of flops behind a clock gate on one level's final database
# CHECK_ODB=... openroad -no_init -no_splash -exit scripts/checks/gated_share.tcl

set name gated_share
proc fail {message} {
    puts "CHECK FAIL $::name: $message"
    exit 1
}

if {![info exists ::env(CHECK_ODB)]} { fail "CHECK_ODB is not set" }
if {![file readable $::env(CHECK_ODB)]} { fail "$::env(CHECK_ODB) is not readable" }

# Kit Liberty, slow corner, for the cells' clock pins and functions
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    set libraries [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
    if {![llength $libraries]} { fail "no $vt SS Liberty in the kit" }
    foreach library $libraries {
        if {[string match *FAKE* $library]} continue
        if {[catch {read_liberty $library} message]} { fail "cannot read $library: $message" }
    }
}
if {[catch {read_db $::env(CHECK_ODB)} message]} { fail "cannot read $::env(CHECK_ODB): $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(CHECK_ODB) holds no design" }

# Role of each master
# A flop or latch has a register clock pin. A clock gate has a clock input that clocks no register
# (the ICG's CLK), and its output is the gated clock.
proc role {master} {
    set cell [$master getName]
    if {[info exists ::roles($cell)]} { return $::roles($cell) }
    set library_cell [get_lib_cells -quiet */$cell]
    if {![llength $library_cell]} { fail "no Liberty for $cell" }
    set role other
    set clock_pins {}
    foreach pin [get_lib_pins -of_objects $library_cell] {
        if {[get_property $pin is_register_clock]} {
            set role flop
            lappend clock_pins [get_property $pin name]
        } elseif {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
            set gate 1
        }
    }
    if {$role ne "flop"} {
        if {[info exists gate]} {
            set role gate
        } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
            set role repeater
        }
    }
    set ::roles($cell) $role
    set ::clock_pins($cell) $clock_pins
    return $role
}

# A gate with an input tied high (enable or test enable) passes every clock edge, so its flops count
# as ungated.
proc held_open {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "POWER"} { return 1 }
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getType] eq "CORE_TIEHIGH"} { return 1 }
        }
    }
    return 0
}

# Trace from a clock pin back through buffers and inverters to whatever drives the tree
proc clock_source {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        if {$net eq "NULL"} { return undriven }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} { return "port [$bterm getName]" }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return undriven }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} { return "macro [$master getName]" }
        switch [role $master] {
            gate {
                if {[held_open $inst]} { return "gate [$inst getName] held open" }
                return gate
            }
            repeater {
                set inputs {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { lappend inputs $iterm }
                }
                if {[llength $inputs] != 1} { return "cell [$master getName]" }
                set net [[lindex $inputs 0] getNet]
            }
            default { return "cell [$master getName]" }
        }
    }
    return loop
}

# Flops and their clock sources
set flops 0
set gated 0
array set ungated {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[$master isFiller] || [regexp {^(DECAP|FILL)} [$master getName]]} continue
    if {[role $master] ne "flop"} continue
    incr flops
    set iterm [$inst findITerm [lindex $clock_pins([$master getName]) 0]]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin [lindex $clock_pins([$master getName]) 0]" }
    set source [clock_source [$iterm getNet]]
    if {$source eq "gate"} {
        incr gated
    } else {
        incr ungated($source)
    }
}
if {!$flops} { fail "no flops in [file tail $::env(CHECK_ODB)]" }

set share [expr {100.0 * $gated / $flops}]
set detail {}
foreach source [lsort [array names ungated]] { lappend detail "$ungated($source) from $source" }
set figure [format "%.1f%% (%d of %d flops behind a gate%s) in %s (90%%)" \
    $share $gated $flops [expr {[llength $detail] ? ", ungated: [join $detail {, }]" : ""}] [file tail $::env(CHECK_ODB)]]
if {$share < 90.0} { fail $figure }
puts "CHECK PASS $name: $figure"
