# Stage setup margins, the estimates before the tree, and the endpoint record that calibrates them
# ORFS sources hooks inside a procedure, so shared state lives in ::margin.

namespace eval margin {}

# Sign-off uncertainty plus the level's margin for this stage, on every clock; hold stays at sign-off's
# figure
proc margin::apply {stage} {
    uplevel #0 [list source $::env(SETUP_DIR)/margins.tcl]
    set margin [dict get $::stage_margin_ps [[ord::get_db_block] getName] $stage]
    set uncertainty [expr {$::signoff_setup_uncertainty_ps + $margin}]
    set_clock_uncertainty -setup $uncertainty [all_clocks]
    set ::margin::current $margin
    puts "margin: $stage adds $margin ps, setup uncertainty $uncertainty ps"
    margin::clock_pins $stage
    if {$stage eq "synth"} { margin::wire_load }
    margin::wire_scale $stage
}

# Setup uncertainty of another stage's margin, and that margin as the one the stage's record adds back.
# The floorplan's repair aims at the placement margin, and the synthesis record is taken at its own.
proc margin::uncertainty_for {stage} {
    set margin [dict get $::stage_margin_ps [[ord::get_db_block] getName] $stage]
    set uncertainty [expr {$::signoff_setup_uncertainty_ps + $margin}]
    set_clock_uncertainty -setup $uncertainty [all_clocks]
    set ::margin::current $margin
    puts "margin: setup uncertainty $uncertainty ps, the $stage margin of $margin ps"
}

# Clock pins while the clocks are ideal
# Each clock gate's clock pin, the registers behind each gate (through the gate's output) and each macro's
# clock pin take the latency that the level's last routed run measured against its mean register, late for
# launch and early for capture. The place stage's SDC carries the latencies into the clock tree stage,
# which removes them before the tree is built.
proc margin::clock_pins {stage} {
    set level [[ord::get_db_block] getName]
    if {![dict exists $::clock_pin_latency_ps $level]} {
        puts "margin: no clock pin latencies for $level"
        return
    }
    set ideal [expr {$stage in {synth place}}]
    set found 0
    set missing {}
    dict for {name figures} [dict get $::clock_pin_latency_ps $level] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            lappend missing $name
            continue
        }
        incr found
        if {$ideal} {
            lassign $figures late early
            set_clock_latency -max $late $pin
            set_clock_latency -min $early $pin
        } else {
            unset_clock_latency $pin
        }
    }
    set action [expr {$ideal ? "set" : "removed"}]
    puts "margin: clock pin latencies $action on $found pins of $level"
    if {[llength $missing]} {
        puts "margin: [llength $missing] clock pins of the table are not in the design, e.g. [lindex $missing 0]"
    }
}

# Wire load of every signal net before placement
# The figure is fitted so that the synthesis-stage slack of the 500 worst sign-off endpoints is not
# biased against sign-off. It is a pi model on each driver that holds the pins' capacitance too, half at
# each end: set_load on nets would go into the stage's SDC and from there into every later stage, on top
# of the estimated parasitics.
proc margin::wire_load {} {
    set level [[ord::get_db_block] getName]
    if {![dict exists $::synth_wire_load_ff $level]} return
    set half [expr {[dict get $::synth_wire_load_ff $level] / 2.0}]
    set count 0
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] ne "SIGNAL"} continue
        set driver ""
        set loads 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            } else {
                incr loads
            }
        }
        foreach bterm [$db_net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName] } else { incr loads }
        }
        if {$driver eq "" || !$loads} continue
        set net [sta::find_net [string map {\\ {}} [$db_net getName]]]
        if {$net eq "NULL" || $net eq ""} continue
        set end [expr {$half + [$net pin_capacitance [sta::cmd_scene] max] * 1e15 / 2.0}]
        sta::set_pi_model [string map {\\ {}} $driver] $end 0.001 $end
        incr count
    }
    puts "margin: [expr {2 * $half}] fF of wire on $count nets of $level"
}

# Placement-stage wire estimate of the clock tree stage, scaled where the level's routed wires came out slower
# The scaled figures hold for this session only; the level's layer file is read again by every stage.
proc margin::wire_scale {stage} {
    set level [[ord::get_db_block] getName]
    if {![dict exists $::cts_wire_scale $level] || $stage ne "cts"} return
    set scale [dict get $::cts_wire_scale $level]
    set stream [open $::env(LAYER_PARASITICS_FILE)]
    set text [read $stream]
    close $stream
    if {![regexp -line {^set_wire_rc -signal (.*)$} $text -> options]} {
        error "margin: no signal wire estimate in $::env(LAYER_PARASITICS_FILE)"
    }
    set scaled {}
    foreach {option value} $options { lappend scaled $option [expr {$value * $scale}] }
    set_wire_rc -signal {*}$scaled
    puts "margin: signal wire estimate of $level scaled by $scale at $stage"
}

# Setup slack of every endpoint, up to 50,000, worst first, with the stage margin taken back out, so
# that the 500 worst at sign-off can be found in every earlier stage. With 5,000 the top's synthesis
# record missed ten of them, which ranked lower there.
proc margin::record {stage} {
    set margin [expr {[info exists ::margin::current] ? $::margin::current : 0}]
    set file $::env(REPORTS_DIR)/endpoints_$stage.txt
    set stream [open $file w]
    puts $stream "# endpoint slack_ps (stage $stage, margin $margin ps added back)"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [$path_end pin]]
        puts $stream [format "%s %.1f" $pin [expr {[sta::time_sta_ui [$path_end slack]] + $margin}]]
    }
    close $stream
    puts "margin: wrote $file"
}
