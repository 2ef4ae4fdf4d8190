# Clock pin latencies for the stages before the tree, from a routed run with extracted parasitics
# CALIBRATE_ODB=build/flow/lbank/results/asap7/lbank/base/6_final.odb \
#   openroad -no_init -exit flow/setup/calibrate_margins.tcl
# The level's 6_final.sdc and 6_final.spef are read from beside the database; CALIBRATE_LIBS adds Liberty
# files (the partition's slow view at the top).
#
# Before the tree every clock pin sits at the ideal edge. Sign-off counts port budgets from the mean
# register clock arrival, so each figure is taken relative to that mean: the clock pin of every clock gate,
# the mean of the registers that each gate drives (set on its output), and the clock pin of every macro.
# A macro whose Liberty view holds a clock tree path gets that insertion added, because the timer takes it
# off the macro's arcs while the clock is ideal. The late figure serves launch and the early one capture,
# both against the late mean, as sign-off's derates have it.

if {![info exists ::env(CALIBRATE_ODB)] || ![file readable $::env(CALIBRATE_ODB)]} {
    puts "CALIBRATE FAIL CALIBRATE_ODB is not set or not readable"
    exit 1
}
set base [file rootname $::env(CALIBRATE_ODB)]
foreach file [list $base.sdc $base.spef] {
    if {![file readable $file]} {
        puts "CALIBRATE FAIL $file is not readable"
        exit 1
    }
}
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
set extra_libs [expr {[info exists ::env(CALIBRATE_LIBS)] ? $::env(CALIBRATE_LIBS) : ""}]
foreach lib $extra_libs { read_liberty $lib }
read_db $::env(CALIBRATE_ODB)
read_sdc $base.sdc
read_spef $base.spef
set block [ord::get_db_block]

# Clock tree insertion that a macro's view holds, late and early
proc insertion {master kind} {
    foreach lib $::extra_libs {
        set stream [open $lib]
        set text [read $stream]
        close $stream
        set cell_pattern [format {cell\s*\(\s*"?%s"?\s*\)} $master]
        set value_pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $kind]
        if {[regexp $cell_pattern $text] && [regexp $value_pattern $text -> value]} {
            return $value
        }
    }
    return 0.0
}

# Arrivals at every register clock pin
set late_sum 0.0
set registers 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]]} continue
    set name [get_full_name $pin]
    set late($name) [get_property $pin arrival_max_rise]
    set early($name) [get_property $pin arrival_min_rise]
    if {![$master isBlock]} {
        set late_sum [expr {$late_sum + $late($name)}]
        incr registers
    }
}
if {!$registers} {
    puts "CALIBRATE FAIL no register clock pins with an arrival"
    exit 1
}
set mean [expr {$late_sum / $registers}]

# Clock gates: their clock pin, and the registers that each one drives through buffers
set figures {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    # The database escapes brackets in names, the timer does not
    set name [string map {\\ {}} [$inst getName]]
    set clock_pin [get_pins -quiet "$name/CLK"]
    if {![llength $clock_pin]} {
        puts "CALIBRATE FAIL no clock pin on gate $name"
        exit 1
    }
    lappend figures "$name/CLK" [expr {[get_property $clock_pin arrival_max_rise] - $mean}] \
        [expr {[get_property $clock_pin arrival_min_rise] - $mean}]
    set queue [list [[$inst findITerm GCLK] getNet]]
    set late_total 0.0
    set early_total 0.0
    set count 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set sink [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$sink getMaster] getName]]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
                continue
            }
            set pin "[string map {\\ {}} [$sink getName]]/[[$iterm getMTerm] getName]"
            if {[info exists late($pin)] && ![[$sink getMaster] isBlock]} {
                set late_total [expr {$late_total + $late($pin)}]
                set early_total [expr {$early_total + $early($pin)}]
                incr count
            }
        }
    }
    if {$count} { lappend figures "$name/GCLK" [expr {$late_total / $count - $mean}] [expr {$early_total / $count - $mean}] }
}

# Macro clock pins
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
        if {![info exists late($pin)]} continue
        lappend figures $pin [expr {$late($pin) + [insertion [$master getName] max] - $mean}] \
            [expr {$early($pin) + [insertion [$master getName] min] - $mean}]
    }
}

puts [format "CALIBRATE %d registers, mean late clock arrival %.1f ps, %d pins in %s" \
    $registers $mean [expr {[llength $figures] / 3}] [file tail $::env(CALIBRATE_ODB)]]
puts "CALIBRATE clock_pin_latency_ps [$block getName] \{"
foreach {pin late_figure early_figure} $figures {
    puts [format "    %s {%.0f %.0f}" [list $pin] $late_figure $early_figure]
}
puts "\}"
