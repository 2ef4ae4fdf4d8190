# Partition views for the top at one corner: Liberty timing model, and the abstract LEF with the slow one
# Run through ORFS's 'run' target, so that its environment names the corner's libraries.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)
file mkdir $views

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/$source.odb

# Functional SDC without its driving cell and port budgets
# write_timing_model would count the clock port's driver into every arc and so hide hold at the top.
# The budgets' input delays count from a reference register and can't be replaced, and the arcs below
# need their own.
set stream [open $::env(LBANK_SDC)]
set text [read $stream]
close $stream
set sdc $views/lbank_views.sdc
set stream [open $sdc w]
foreach line [split $text \n] {
    set line [string trim $line]
    if {[string match set_driving_cell* $line] || [regexp {^source .*_budget\.sdc$} $line]} continue
    puts $stream $line
}
close $stream

set stage [scan [file tail $source] %d]
if {$stage >= 4} { set ::clock_tree_built 1 }
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$source.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
if {$stage >= 4} { set_propagated_clock [all_clocks] }

# Port slews (ps)
# Without them every arc is taken at a step edge. The clock's is near what the top's partition tree
# gives at each corner. The data inputs' arcs become tables of their own slew up to the kit's 320 ps
# limit, which the view states as their max_transition, so that the top's repair and sign-off hold it.
array set clock_slew {slow 40 typical 30 fast 30}
array set input_slews {slow {0 80 160 320} typical {0 80 160 320} fast {0 80 160 320}}
set slews $input_slews($corner)
set clock_port [get_ports clk]
set data_inputs [lsearch -all -inline -not [all_inputs] $clock_port]
set_input_transition $clock_slew($corner) $clock_port

# write_timing_model adds source latency into the arcs; the top's own tree gives it.
# It must also be the session's first timing query: after one (report_clock_min_period, or the budgets'
# reference search) its clock-to-output arcs came out 22 to 36 ps longer than flat timing reads them.
set_clock_latency -source 0 [all_clocks]
set model $views/model_$corner.lib
write_timing_model -library_name lbank_$corner -cell_name lbank $model
report_clock_min_period

# Derated setup and hold of the inputs
# write_timing_model leaves out the SDC's derates, and the top derates no check, so its input arcs miss
# 5% of the partition's own clock and data delays. Each input's arcs are taken instead from its worst
# slack with an input delay of zero and no uncertainty: setup = period - setup slack, hold = -hold slack.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk $data_inputs
foreach slew $slews {
    set_input_transition $slew $data_inputs
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            lappend constraint(setup_rising,$name,$edge) [expr {$period - [get_property $port slack_max_$edge]}]
            lappend constraint(hold_rising,$name,$edge) [expr {-[get_property $port slack_min_$edge]}]
        }
    }
}

# Output arcs from the partition's own arrival at each output port
# write_timing_model's output arcs miss two things. It sweeps the output load, and sta drops a port
# net's parasitics when its load is set, so the arcs end at the driver, without the wire to the port, and
# give the driver's edge: on partition route 8 at FF, ret_row[17]'s buffer drives its port through 738
# ohm of wire, and at 22 fF the port saw the edge 17.0 ps later and 94.2 ps slow, where the model gave
# the driver's 60.6 ps. It also gives one arc, from the late analysis, which the top derates early and
# late alike, while the early analysis inside the partition is faster than that by more than the derate
# (smaller pin capacitances and the slews that follow). On top route 9 with partition route 8, flat
# timing read hold on every output 14 to 27 ps worse than the views at SS, and setup on five ret_row
# outputs 10 to 11 ps worse at FF. Each output's arcs are therefore measured here at each load of the
# model's table: the parasitics read again once the load is set, no derates (the top applies its own),
# no uncertainty, an output delay of zero, and the arrival and edge at the port, late for one arc and
# early for the other. sta keeps one arc of a kind between two pins unless their conditions differ, so
# the late arc carries rst_n and the early one !rst_n, conditions that no mode holds constant: both stay
# active, and sta takes the early arc for hold and the late one for setup.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set sram [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $sram]} {
    set_timing_derate -early 1.0 -cell_delay $sram
    set_timing_derate -late 1.0 -cell_delay $sram
}
set stream [open $model]
set text [read $stream]
close $stream
set loads {}
foreach {-> index} [regexp -all -inline {cell_(?:rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\)} $text] {
    foreach load [split $index ,] { lappend loads [format %.5f [string trim $load]] }
}
set loads [lsort -real -unique $loads]
if {![llength $loads]} { error "views: the model has no output load index" }
set_output_delay 0 -clock clk [all_outputs]
foreach load $loads {
    set_load $load [all_outputs]
    if {[file exists $spef]} { read_spef $spef } else { estimate_parasitics -placement }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set late [get_property $port slack_max_$edge]
            set early [get_property $port slack_min_$edge]
            set late_slew [get_property $port slew_max_$edge]
            set early_slew [get_property $port slew_min_$edge]
            set values [list $late $early $late_slew $early_slew]
            if {[llength [lsearch -all -inline -not -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}]]
                || abs($late) > 1e6 || abs($early) > 1e6} {
                continue
            }
            # Setup: the port's required time is the period; hold: zero
            set ::arc(late,$name,$edge,$load) [expr {$period - $late}]
            set ::arc(early,$name,$edge,$load) $early
            set ::arc_slew(late,$name,$edge,$load) $late_slew
            set ::arc_slew(early,$name,$edge,$load) $early_slew
            if {$early > $period - $late} { error "views: $name $edge arrives early after its late arrival at $load fF" }
        }
    }
}
namespace eval views {}
proc views::port_values {kind name edge index table} {
    set values {}
    foreach load [split $index ,] {
        set load [format %.5f [string trim $load]]
        set key $kind,$name,$edge,$load
        if {![info exists ::arc($key)]} { error "views: no $kind arrival at $name ($edge) for $load fF" }
        lappend values [format %.5f [expr {$table eq "cell" ? $::arc($key) : $::arc_slew($key)}]]
    }
    return [join $values ","]
}

# The model with those arcs
set stream [open $model]
set lines [split [read $stream] \n]
close $stream
set index [join [lmap slew $slews { format %.5f $slew }] ", "]
set pin ""
set type ""
set edge ""
set replaced 0
set stream [open $views/lbank_$corner.lib w]
foreach line $lines {
    if {[regexp {^\s*(type|cell) \(} $line] && ![info exists template]} {
        set template input_slew
        puts $stream "  lu_table_template($template) \{\n    variable_1 : constrained_pin_transition;"
        puts $stream "    index_1(\"$index\");\n  \}"
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^(\s*)direction : input;} $line -> indent] && [info exists constraint(setup_rising,$pin,rise)]} {
        append line [format "\n%smax_transition : %.4f;" $indent [lindex $slews end]]
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\((\w+)\) \{} $line -> indent edge table]
              && [info exists constraint($type,$pin,$edge)]} {
        if {$table ne "scalar"} { error "views: $pin $type has a table, not a scalar" }
        set line "$indent${edge}_constraint($template) \{\n$indent  index_1(\"$index\");"
    } elseif {[regexp {^(\s*)values\("[^"]*"\);} $line -> indent] && [info exists constraint($type,$pin,$edge)]} {
        set values $constraint($type,$pin,$edge)
        if {[llength [lsearch -all -inline -regexp $values {e\+?[0-9]{2}}]]} {
            error "views: $pin has a $type arc but no constrained path"
        }
        set line [format {%svalues("%s");} $indent [join [lmap value $values { format %.5f $value }] ", "]]
        incr replaced
    }
    puts $stream $line
}
close $stream
file delete $model
if {!$replaced} { error "views: no input arc of the model was replaced" }

# Each output's clock-to-output arc replaced by the measured late one and an early one beside it
set stream [open $views/lbank_$corner.lib]
set lines [split [read $stream] \n]
close $stream
set result {}
set pin ""
set group {}
set depth 0
set doubled 0
set uncharged 0
foreach line $lines {
    if {$depth == 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        }
        set measured [expr {$pin ne "" && [info exists ::arc(late,$pin,rise,[lindex $loads 0])]}]
        if {[regexp {^\s*(pin|bus)\(} $line]} {
        } elseif {$measured && [regexp {^(\s*)capacitance : [-0-9.e]+;} $line -> indent]} {
            # The measured arcs hold the port's own wire, which the top would otherwise add to the load once
            # more: the output pin carries no capacitance.
            set line "${indent}capacitance : 0.0000;"
            incr uncharged
        } elseif {[regexp {^\s*timing\(\) \{\s*$} $line] && $measured} {
            set group [list $line]
            set depth 1
            continue
        }
        lappend result $line
        continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue
    set text [join $group \n]
    if {![regexp {timing_type : rising_edge;} $text]} {
        lappend result {*}$group
        continue
    }
    if {[regexp {\ywhen\y} $text]} { error "views: $pin already has a conditional arc" }
    foreach kind {late early} condition {rst_n !rst_n} {
        set out {}
        set table ""
        set edge ""
        set index ""
        foreach gline [split $text \n] {
            if {[regexp {^(\s*)timing_type : rising_edge;} $gline -> indent]} {
                append gline "\n${indent}when : \"$condition\";"
            } elseif {[regexp {^\s*cell_(rise|fall)\(} $gline -> edge]} {
                set table cell
            } elseif {[regexp {^\s*(rise|fall)_transition\(} $gline -> edge]} {
                set table slew
            } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $gline -> index]} {
            } elseif {$table ne "" && [regexp {^(\s*)values\("[^"]*"\);} $gline -> indent]} {
                if {$index eq ""} { error "views: $pin has a table without a load index" }
                set gline [format {%svalues("%s");} $indent [views::port_values $kind $pin $edge $index $table]]
                set table ""
                set index ""
            }
            lappend out $gline
        }
        lappend result [join $out \n]
    }
    incr doubled
}
set outputs [llength [all_outputs]]
if {$doubled != $outputs || $uncharged != $outputs} {
    error "views: $doubled of $outputs outputs have measured arcs, $uncharged no pin capacitance"
}
set stream [open $views/lbank_$corner.lib w]
puts -nonewline $stream [join $result \n]
close $stream

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lbank.lef
}
puts "views: $corner from $source.odb[expr {[file exists $spef] ? " with $source.spef" : ""}] in $views,\
    $replaced derated input arcs over slews of $slews ps, $doubled outputs with measured late and early arcs\
    over [llength $loads] loads"
