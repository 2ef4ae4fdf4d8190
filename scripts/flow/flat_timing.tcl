# Timing across the hierarchy at one corner and mode, flat or with the partition's Liberty view
# FLAT_LEVEL=flat|views FLAT_CORNER FLAT_MODE FLAT_OUT FLAT_TOP_NETLIST FLAT_TOP_SPEF, with FLAT_PART_NETLIST and
# FLAT_PART_SPEF (flat) or FLAT_PART_VIEW (views); optional FLAT_SDC, FLAT_COMPARE, FLAT_TOLERANCE

proc fail {message} {
    puts "FLAT FAIL $message"
    exit 1
}

set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "flat"}]
array set inputs {flat {FLAT_PART_NETLIST FLAT_PART_SPEF} views {FLAT_PART_VIEW}}
if {![info exists inputs($level)]} { fail "unknown level $level" }
set files [concat FLAT_TOP_NETLIST FLAT_TOP_SPEF $inputs($level)]
foreach name [concat FLAT_CORNER FLAT_MODE FLAT_OUT $files] {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name $files {
    if {![file readable $::env($name)]} { fail "$::env($name) is not readable" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/gcu_$mode.sdc"}]
file mkdir $out

# Libraries of one corner
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
array set suffix {slow SS fast FF typical TT}
if {![info exists suffix($corner)]} { fail "unknown corner $corner" }
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $kit/asap7sc7p5t_*_${vt}_$suffix($corner)_nldm_*.lib*] {
        if {[string match *FAKE* $lib]} continue
        if {[string match *_SEQ_* $lib]} { set lib $::env(SETUP_DIR)/liberty/[file tail $lib] }
        read_liberty $lib
    }
}
read_liberty $kit/fakeram7_64x256.lib

# Top netlist, with the partition's netlist or its view
if {$level eq "flat"} {
    read_verilog $::env(FLAT_PART_NETLIST)
} else {
    read_liberty $::env(FLAT_PART_VIEW)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design gcu
set copies [get_cells -filter "ref_name == lbank" *]
if {[llength $copies] != 8} { fail "expected 8 lbank copies, found [llength $copies]" }

# Parasitics of the top and of each partition copy, read once and ahead of the SDC
# Read with sta's own divider: the top's SPEF names its divider '|', but sta holds the flat netlist's
# escaped names such as u_core/queue_clk under '/', and with '|' it finds none of them (STA-1650).
# A second reading after the SDC slowed the partitions' clock trees by about 75 ps, so the SDC must set
# its loads before it asks for any arrival, as the project's SDCs do.
read_spef $::env(FLAT_TOP_SPEF)
if {$level eq "flat"} {
    foreach copy $copies { read_spef -path [get_full_name $copy] $::env(FLAT_PART_SPEF) }
}

# Every net with a load must have parasitics. A driver without a net or load (the tree's dummy loads,
# unused input ports) has none to read.
report_parasitic_annotation -report_unannotated > $out/parasitics_$level.rpt
set stream [open $out/parasitics_$level.rpt]
set missing {}
set counts {}
set part ""
foreach line [split [read $stream] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count part]} {
        lappend counts $part $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $part eq ""} continue
    if {$part eq "partially unannotated"} {
        lappend missing $name
        continue
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "parasitic report names $name, which is neither a pin nor a port"
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
    }
}
close $stream
if {[dict size $counts] != 2} { fail "parasitic annotation report has no driver counts" }
if {[llength $missing]} {
    fail "parasitics missing on [llength $missing] driven nets, first [lindex $missing 0] ($out/parasitics_$level.rpt)"
}
puts "FLAT parasitics: every driven net annotated ([dict get $counts unannotated] drivers without a load)"

# Mode constraints
# The top's port budgets count from the mean clock arrival of the top's own registers, as in the top's
# sign-off, where each partition is a macro. In a flat session the partitions' 16,768 registers would
# move that mean (22 ps later at FF on top route 3), so their clock is stopped at each copy's first
# pins while the SDC is read.
set ::clock_tree_built 1
set stopped {}
if {$level eq "flat"} {
    foreach copy $copies {
        set clock_net [get_nets -quiet [get_full_name $copy]/clk]
        if {$clock_net eq ""} { fail "[get_full_name $copy] has no clk net" }
        lappend stopped {*}[get_pins -of_objects $clock_net -filter "direction == input"]
    }
    set_disable_timing $stopped
}
read_sdc $sdc
set measured [expr {[llength $stopped] && [info commands mean_clock_arrival] ne ""}]
if {$measured} {
    foreach clock [all_clocks] { set mean([get_name $clock]) [mean_clock_arrival $clock] }
}
if {[llength $stopped]} { unset_disable_timing $stopped }
foreach name [array names ::clock_arrival::chosen] {
    set clock [lindex [split $name ,] 0]
    set reference [get_full_name $::clock_arrival::chosen($name)]
    foreach copy $copies {
        if {[string match [get_full_name $copy]/* $reference]} { fail "$clock budgets count from $reference, inside a partition" }
    }
    set line "FLAT reference $clock $reference"
    if {$measured} {
        append line [format ", mean arrival %.1f ps at the top's registers, %.1f ps with the partitions'" \
            $mean($clock) [mean_clock_arrival $clock]]
    }
    puts $line
}

set_propagated_clock [all_clocks]

# Whole design
report_tns > $out/summary_$level.rpt
report_wns >> $out/summary_$level.rpt
report_worst_slack -max >> $out/summary_$level.rpt
report_worst_slack -min >> $out/summary_$level.rpt

# Crossings between the clk and clk_ctl pins' trees
# Their worst slack on top of the constraints' pin skew is what a chip may add to it. In func the two
# pins carry two clocks; in shift one clock drives both, so the crossings are the paths from the
# registers that the clk_ctl pin clocks to those that the clk pin clocks, and the reverse.
if {[llength [get_ports -quiet clk_ctl]]} {
    set tree_registers {}
    foreach port {clk clk_ctl} {
        set sinks [get_fanout -from [get_ports $port] -flat -endpoints_only -only_cells]
        set tree($port) [lsearch -all -inline -not -exact [lmap cell $sinks { get_full_name $cell }] ""]
        if {![llength $tree($port)]} { fail "no register is clocked from the $port pin" }
    }
    foreach {from to} {clk clk_ctl clk_ctl clk} {
        set figures {}
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from [get_cells $tree($from)] -to [get_cells $tree($to)] \
                -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} { fail "no path from the $from pin's registers to the $to pin's in $mode" }
            lappend figures [get_property [lindex $paths 0] slack]
        }
        puts [format "FLAT crossing %s %s %s to %s setup %.1f ps hold %.1f ps" $level $mode $from $to {*}$figures]
    }
}

# Paths across the partition boundary, both ways
set boundary [get_pins -of_objects $copies]
report_checks -path_delay max -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/boundary_max_$level.rpt
report_checks -path_delay min -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $out/boundary_min_$level.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_max_$level.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $out/worst_min_$level.rpt

# Report sections
array set sections {
    summary {{^tns max} {^wns max} {^worst slack max} {^worst slack min}}
    boundary_max {{slack \((MET|VIOLATED)\)}}
    boundary_min {{slack \((MET|VIOLATED)\)}}
    worst_max {{\((MET|VIOLATED)\)$}}
    worst_min {{\((MET|VIOLATED)\)$}}
}
foreach report [array names sections] {
    set file $out/${report}_$level.rpt
    if {![file exists $file]} { fail "$file was not written" }
    set stream [open $file]
    set text [read $stream]
    close $stream
    foreach pattern $sections($report) {
        if {![regexp -line $pattern $text]} { fail "$file has no line matching '$pattern'" }
    }
}

# Pins over a slew limit
# The view's input arcs hold only up to the slew that it states as max_transition, so a views pin over
# its limit is not compared.
set over {}
if {$level eq "views"} {
    report_check_types -max_slew -violators > $out/slew_$level.rpt
    set stream [open $out/slew_$level.rpt]
    foreach line [split [read $stream] \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { dict set over $pin 1 }
    }
    close $stream
}

# Worst slacks at each partition pin
# Views: the pin of the Liberty cell. Flat: the leaf pins beside it inside the copy, the loads of an input
# and the driver of an output, which carry every path through the pin.
# The table is taken without clock reconvergence pessimism removal. With it, sta's slack at a pin takes
# its endpoints' required times after the removal on their own worst paths, which may start elsewhere:
# in the flat session of top route 9 with partition route 8 at SS, u_bank3/input547/A (the load of
# u_bank3/gnt_slot[5]) read 249.8 ps of hold, while the worst path through it had 186.7 ps and no removal
# (the SRAM address pin's worst path, from inside the partition, had 51 ps). Without it the pin's slack
# equals its worst path's, at both levels. A path across the boundary has the same common clock path at
# the top on both levels, so the comparison holds; the table's figures lean to the safe side.
set sta_crpr_enabled 0
set table [open $out/boundary_$level.tsv w]
puts $table "pin\tdirection\tsetup_ps\thold_ps\tslew_ps\tover_limit"
foreach copy $copies {
    set name [get_full_name $copy]
    foreach pin [get_pins -of_objects $copy] {
        set direction [get_property $pin direction]
        if {$level eq "views"} {
            set ends $pin
        } else {
            set inner [get_nets -quiet $name/[get_property $pin lib_pin_name]]
            if {$inner eq ""} { fail "no net inside [get_full_name $pin]" }
            set side [expr {$direction eq "input" ? "input" : "output"}]
            set ends [get_pins -quiet -of_objects $inner -filter "direction == $side"]
            set ends [lsearch -all -inline -glob [lmap end $ends { get_full_name $end }] $name/*]
            if {![llength $ends]} continue
            set ends [get_pins $ends]
        }
        if {[llength [lsearch -all -inline [lmap end $ends { sta::is_clock $end }] 1]]} continue
        set setup 1e30
        set hold 1e30
        set slew 0
        foreach end $ends {
            set setup [expr {min($setup, [get_property $end slack_max])}]
            set hold [expr {min($hold, [get_property $end slack_min])}]
            set slew [expr {max($slew, [get_property $end slew_max])}]
        }
        set limited [dict exists $over [get_full_name $pin]]
        puts $table [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%d" [get_full_name $pin] $direction $setup $hold $slew $limited]
    }
}
close $table
set sta_crpr_enabled 1

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "FLAT %s %s %s setup %.1f ps hold %.1f ps" $level $corner $mode $setup $hold]

# Flat timing must meet setup and hold, as each level's sign-off does. The views' session only gives the
# figures to compare, so its slack is for sign-off to judge.
set failures {}
if {$level eq "flat"} {
    foreach check {setup hold} {
        if {[set $check] < 0} {
            lappend failures [format "flat %s slack %.1f ps is below zero in %s at %s" $check [set $check] $mode $corner]
        }
    }
}

# Flat against the views at each partition pin
# Within its slew limits the view may read a boundary pin at most FLAT_TOLERANCE ps away from flat
# timing, either way.
if {[info exists ::env(FLAT_COMPARE)]} {
    if {$level ne "flat"} { fail "FLAT_COMPARE is for the flat level" }
    if {![file readable $::env(FLAT_COMPARE)]} { fail "$::env(FLAT_COMPARE) is not readable" }
    set tolerance [expr {[info exists ::env(FLAT_TOLERANCE)] ? $::env(FLAT_TOLERANCE) : 10.0}]
    foreach {file array} [list $out/boundary_flat.tsv flat $::env(FLAT_COMPARE) views] {
        set stream [open $file]
        gets $stream
        while {[gets $stream line] >= 0} {
            lassign [split $line \t] pin direction setup hold slew limited
            foreach value [list $setup $hold $slew $limited] {
                if {![string is double -strict $value]} { fail "$file: unparsed line '$line'" }
            }
            set ${array}($pin) [list $setup $hold $slew $limited]
        }
        close $stream
    }
    set compared 0
    set view_only 0
    set beyond 0
    set limited {}
    set worst(setup) {0 {}}
    set worst(hold) {0 {}}
    foreach pin [lsort [array names flat]] {
        if {![info exists views($pin)]} { fail "$pin has no figure in $::env(FLAT_COMPARE)" }
        if {[lindex $views($pin) 3]} {
            lappend limited [list [lindex $views($pin) 2] $pin]
            continue
        }
        foreach check {setup hold} flat_slack [lrange $flat($pin) 0 1] views_slack [lrange $views($pin) 0 1] {
            # Unconstrained on both sides
            if {abs($flat_slack) > 1e6 && abs($views_slack) > 1e6} continue
            # A view's arcs hold in every mode, so it can time a path that the mode's case analysis
            # disables inside the partition (the data inputs in shift). The reverse is a miss.
            if {abs($flat_slack) > 1e6} {
                incr view_only
                continue
            }
            incr compared
            set difference [expr {$views_slack - $flat_slack}]
            if {abs($difference) >= abs([lindex $worst($check) 0])} {
                set worst($check) [list $difference "$pin flat $flat_slack views $views_slack"]
            }
            if {abs($difference) > $tolerance} { incr beyond }
        }
    }
    if {!$compared} { fail "no partition pin was compared" }
    foreach check {setup hold} {
        lassign $worst($check) difference where
        puts [format "FLAT compare %s: views minus flat at most %+.1f ps (%s)" $check $difference $where]
    }
    if {$view_only} { puts "FLAT compare: $view_only pin figures timed by the view only, unconstrained in flat timing" }
    if {[llength $limited]} {
        lassign [lindex [lsort -real -decreasing -index 0 $limited] 0] slew pin
        lappend failures "[llength $limited] partition pins over the view's slew limit, where it does not hold\
            (worst $pin at $slew ps)"
    }
    if {$beyond} { lappend failures "$beyond of $compared pin figures differ from the views by more than $tolerance ps" }
    if {!$beyond && ![llength $limited]} { puts "FLAT compare: $compared pin figures within $tolerance ps of the views" }
}
if {[llength $failures]} { fail [join $failures "; "] }
