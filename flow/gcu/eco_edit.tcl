# Sign-off's uncertainty on the clocks and the partitions' clock pins (port_hold.tcl): a database whose
# SDC still holds the global route margins would be repaired against them.
source $::env(FLOW_GCU)/port_hold.tcl
port_hold::signoff_uncertainty

# Minimum input delays of the L2 fill inputs back to the tree stage's
# The global route stage lowers them by GCU_INPUT_HOLD_MARGIN_PS for its repair (grt_pre.tcl) and its
# post hook sets them again with -add_delay, which adds a second delay beside the lowered one rather
# than replacing it, so 6_final.sdc still times these inputs' hold 40 ps short. Repaired against that,
# this ECO put 643 hold buffers on 379 endpoints that sign-off passes (fill_data[475] at -27.1 ps here,
# +21.5 ps at sign-off). Each port's minimum delay is taken off and set again from 4_cts.sdc.
namespace eval eco_inputs {}

proc eco_inputs::restore {sdc ports} {
    set stream [open $sdc]
    set count 0
    while {[gets $stream line] >= 0} {
        if {![regexp {^set_input_delay \S+ -clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin .* \[get_ports \{(\S+)\}\]$} \
                $line -> clock port]} continue
        if {![eco_inputs::matches $ports $port]} continue
        set before [get_property [get_ports $port] slack_min]
        unset_input_delay -min -clock [get_clocks $clock] [get_ports $port]
        eval $line
        if {$count == 0} {
            puts [format "eco inputs: %s hold slack %.1f -> %.1f ps" $port $before [get_property [get_ports $port] slack_min]]
        }
        incr count
    }
    close $stream
    if {$count == 0} { error "eco inputs: no minimum input delay of $ports in $sdc" }
    puts "eco inputs: $count minimum input delays set again from $sdc"
}

proc eco_inputs::matches {patterns port} {
    foreach pattern $patterns {
        if {[string match $pattern $port]} { return 1 }
    }
    return 0
}

eco_inputs::restore $::env(RESULTS_DIR)/$::env(ECO_BASE)/4_cts.sdc $::env(GCU_INPUT_HOLD_PORTS)

# Clock gate enables ahead of the repair, at the slow corner
# The clock tree stage places the gates at their registers (clock_gates.tcl), so the ECO moves no clock
# buffers; this report shows where the enables stand before repair.
set enables {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend enables [get_pins "[$inst getName]/ENA"] }
}
report_checks -to $enables -corner slow -group_path_count 5 -endpoint_path_count 1 -format end

# Port registers' clock against the registers' mean arrival, by clock gate
# Sign-off holds every register on a path from or to a port within 5% of the period (55.6 ps) of the
# mean clock arrival of all registers, at each corner. In the run of record the fill data gate's 21
# copies (GCU_CLOCK_GATE_SPLIT) took the clock from 67 ps before that mean to 50 ps after it at SS: the
# tree builder balances gated branches only coarsely, and clock_trim.tcl cut the delay chain ahead of
# three copies (u_icg_split3, split5 and split21, the 82 registers that missed, all taking l2fill_id or
# l2fill_data) further than the rest. A clock gate whose earliest port register arrives more than
# ECO_PORT_SKEW_EARLY_PS before the mean at the slow corner takes delay buffers at its clock pin, one at
# a time, up to ECO_PORT_SKEW_BUFFERS, until that register is within ECO_PORT_SKEW_TARGET_PS of the mean;
# a buffer that would put any of the gate's registers more than ECO_PORT_SKEW_LATE_PS after the mean is
# taken out again. The whole branch moves together, so the skew among its registers stays. Arrivals are
# the flow's extraction of 6_final at the slow corner (the latest); sign-off read the three copies'
# registers 66.3 ps early where this reads 74.3 ps.
source $::env(FLOW_GCU)/clock_trim.tcl
namespace eval port_skew {}

# Register cells that take a data input's value or drive an output through logic only, by name
proc port_skew::port_registers {skip} {
    set inputs {}
    foreach port [all_inputs] {
        if {[lsearch -exact $skip [get_full_name $port]] < 0} { lappend inputs $port }
    }
    set names [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
            [get_fanin -to [all_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    if {![dict size $names]} { error "port_skew: no register on a port path" }
    return $names
}

# Offsets from the mean of the gate's registers: all of them and those on port paths, each sorted
proc port_skew::offsets {gate ports mean} {
    lassign [clock_trim::cone [[$gate findITerm GCLK] getNet]] pins -
    set all {}
    set at_ports {}
    foreach pin $pins {
        set offset [expr {[clock_trim::arrival $pin] - $mean}]
        lappend all $offset
        if {[dict exists $ports [file dirname $pin]]} { lappend at_ports $offset }
    }
    return [list [lsort -real $all] [lsort -real $at_ports]]
}

proc port_skew::balance {clock skip early target late cell most} {
    set block [ord::get_db_block]
    lassign [clock_trim::cone [[$block findBTerm $clock] getNet]] pins cells
    set mean [clock_trim::mean $pins]
    set ports [port_skew::port_registers $skip]
    puts [format "port_skew: %d registers on %s, mean %.1f ps at the slow corner, %d registers on port paths" \
        [llength $pins] $clock $mean [dict size $ports]]
    set added 0
    foreach gate $cells {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        lassign [port_skew::offsets $gate $ports $mean] all at_ports
        if {![llength $at_ports] || [lindex $at_ports 0] >= -$early} continue
        set before [lindex $at_ports 0]
        set count 0
        while {$count < $most && [lindex $at_ports 0] < -$target} {
            lassign [$gate getLocation] x y
            insert_buffer -buffer_cell $cell -load_pins [get_pins "[$gate getName]/CLK"] \
                -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
                -buffer_name port_skew -net_name port_skew_net
            [[$gate findITerm CLK] getNet] setSigType CLOCK
            lassign [port_skew::offsets $gate $ports $mean] all at_ports
            if {[lindex $all end] > $late} {
                clock_trim::remove [clock_trim::driver [[$gate findITerm CLK] getNet]]
                lassign [port_skew::offsets $gate $ports $mean] all at_ports
                puts [format "port_skew: %s, a further buffer would put a register more than %.1f ps after the mean" \
                    [$gate getName] $late]
                break
            }
            incr count
        }
        incr added $count
        puts [format "port_skew: %s, %d registers (%d on port paths) from %.1f to %.1f ps, %d buffers (%s)" \
            [$gate getName] [llength $all] [llength $at_ports] $before [lindex $at_ports 0] $count $cell]
    }
    puts "port_skew: $added delay buffers at clock gates of $clock"
}

port_skew::balance clk {clk clk_ctl scan_en} $::env(ECO_PORT_SKEW_EARLY_PS) $::env(ECO_PORT_SKEW_TARGET_PS) \
    $::env(ECO_PORT_SKEW_LATE_PS) $::env(GCU_CLOCK_DELAY_BUFFER) $::env(ECO_PORT_SKEW_BUFFERS)
