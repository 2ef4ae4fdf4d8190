# Hold at the data inputs
# The pin table gives every data input a minimum delay of 0 against the registers' mean clock arrival,
# so at FF a bit misses hold by the register's hold time, the uncertainty and the repair margin. Hold
# repair mended that with three or four buffers a bit, about 1,800 for the issue and index ports, all
# between the port and its input buffer at the east edge, where they filled the rows (review R20). One
# delay cell a bit, sized here and placed among the bit's loads, does the same job.

namespace eval port_hold {}

# The worst slack of the paths through the port in ps, from the timing graph's required times
proc port_hold::slack {port side} {
    set slack [get_property $port [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
    if {$slack eq "" || abs($slack) > 1e20} { return "" }
    return $slack
}

# The net that carries the port's value to its loads: past the input buffer, if there is one
proc port_hold::load_net {bterm} {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match input* [$inst getName]]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { return [$output getNet] }
        }
    }
    return $net
}

proc port_hold::centroid {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    set block [ord::get_db_block]
    return [list [expr {[$block dbuToMicrons [tcl::mathop::+ {*}$xs]] / [llength $xs]}] \
        [expr {[$block dbuToMicrons [tcl::mathop::+ {*}$ys]] / [llength $ys]}]]
}

# One delay cell after each data input that misses hold by more than the margin, the smallest of cells
# that reaches the margin, or the largest that keeps setup at zero or better; repair takes the rest.
proc port_hold::delay_inputs {margin cells skip} {
    set block [ord::get_db_block]
    set count 0
    set sized {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        if {[lsearch -glob $skip $name] >= 0} continue
        set port [get_ports $name]
        set hold [port_hold::slack $port min]
        if {$hold eq "" || $hold >= $margin} continue

        set net [port_hold::load_net $bterm]
        incr count
        set inst [insert_buffer -buffer_cell [lindex $cells 0] -net [get_nets [$net getName]] \
            -location [port_hold::centroid $net] -buffer_name port_hold -net_name port_hold_net]
        set chosen 0
        for {set size 1} {$size < [llength $cells]} {incr size} {
            if {[port_hold::slack $port min] >= $margin} break
            replace_cell $inst [lindex $cells $size]
            set setup [port_hold::slack $port max]
            if {$setup ne "" && $setup < 0} {
                replace_cell $inst [lindex $cells $chosen]
                break
            }
            set chosen $size
        }
        dict incr sized [lindex $cells $chosen]
    }
    puts "port hold: $count inputs delayed, [join [lmap {cell number} $sized { string cat "$number $cell" }] {, }]"
}

# Hold margin at the partitions' inputs, on their clock pins
# Placement estimates read hold into the partitions 22 to 26 ps better than extraction on top route 3 (at
# FF the top's register tree came 29 ps earlier once extracted and the partitions' trunk 11 ps), so those
# checks take margin ps more hold uncertainty than the rest. An uncertainty on a pin replaces the clock's
# for both checks, so the pin's setup uncertainty is set again to the clock's for this stage (sign-off's
# plus the stage margin); left out, setup into the partitions was timed with none.
proc port_hold::partition_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend pins [get_pins [$inst getName]/clk] }
    }
    if {![llength $pins]} { error "port_hold: no partition clock pins" }
    return $pins
}

proc port_hold::partition_margin {margin} {
    set pins [port_hold::partition_pins]
    set_clock_uncertainty -setup [expr {$::signoff_setup_uncertainty_ps + $::margin::current}] $pins
    set_clock_uncertainty -hold [expr {$::signoff_hold_uncertainty_ps + $margin}] $pins
    puts "port hold: [llength $pins] partition clock pins take [expr {$::signoff_hold_uncertainty_ps + $margin}] ps of hold uncertainty"
}

# Hold margin at the data inputs for the repair at global route
# On top route 6 the l2fill_data inputs met hold at global route with the 10 ps repair margin and missed
# it by 28.0 ps at sign-off (SS): their registers sit behind the fill data gate's long branch, whose
# latency grew after routing against the mean arrival that the input budgets count from. The database's
# SDC names each input's minimum delay with its reference pin; each input that matches one of the
# patterns is set again margin ps lower for this stage, so the repair leaves that much more hold there.
# Sign-off's budgets are unchanged; at the end of the stage a margin of 0 sets them back, so that the
# stage's SDC keeps them. Top route 8 took the margin on every data input: the hold buffers on the issue
# inputs then cost the gather contexts' slice registers up to 63 ps of setup (-71.6 ps at global route
# without its margin), and a scan input into u_bank6, whose setup bars any buffer, kept the repair
# looping for over an hour; so the margin goes only to the inputs that missed hold at sign-off.
proc port_hold::input_margin {sdc margin ports} {
    set stream [open $sdc]
    set count 0
    while {[gets $stream line] >= 0} {
        if {![regexp {^set_input_delay (\S+) (-clock \[get_clocks \{\S+\}\] -min -add_delay -reference_pin \[get_pins \{[^\}]+\}\]) \[get_ports \{(\S+)\}\]$} \
                $line -> delay words port]} continue
        set matched 0
        foreach pattern $ports {
            if {[string match $pattern $port]} { set matched 1; break }
        }
        if {!$matched} continue
        set port_object [get_ports $port]
        set before [port_hold::slack $port_object min]
        eval "set_input_delay [expr {$delay - $margin}] $words \[get_ports \{$port\}\]"
        set after [port_hold::slack $port_object min]
        if {$before ne "" && $after ne "" && ![info exists shown]} {
            set shown 1
            puts "port hold: $port hold slack [format %.1f $before] -> [format %.1f $after] ps"
        }
        incr count
    }
    close $stream
    if {$count == 0} { error "port_hold: no minimum input delay with a reference pin in $sdc" }
    puts "port hold: $count inputs take $margin ps more hold at this stage"
}

# Sign-off's uncertainty again on the clocks and the partitions' clock pins
# A stage's margins stay in the SDC that it writes, and ORFS copies the global route stage's SDC into
# 6_final.sdc: on top route 6 that file held 83 ps of setup uncertainty (sign-off's 33 and the global
# route margin of 50) on both clocks and the partition clock pins, and 28 ps of hold on those pins, so an
# ECO on it repaired against margins that sign-off doesn't take. Called where a stage's SDC is written
# last, and by the ECO.
proc port_hold::signoff_uncertainty {} {
    set pins [port_hold::partition_pins]
    set_clock_uncertainty -setup $::signoff_setup_uncertainty_ps [all_clocks]
    set_clock_uncertainty -hold $::signoff_hold_uncertainty_ps [all_clocks]
    set_clock_uncertainty -setup $::signoff_setup_uncertainty_ps $pins
    set_clock_uncertainty -hold $::signoff_hold_uncertainty_ps $pins
    puts "port hold: sign-off's uncertainty ($::signoff_setup_uncertainty_ps ps setup, $::signoff_hold_uncertainty_ps ps hold) on the clocks and [llength $pins] partition clock pins"
}
