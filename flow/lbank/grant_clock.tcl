# Pick register clocks delayed to the mean arrival
# The pick registers take the grant word from the ports through the one-hot decode, with the port
# budget counted from the registers' mean clock arrival. After routing the picks were clocked 75 ps ahead
# of that mean (partition route 4 at global route, setup -21.2 ps into pick_west). Their outputs only
# select read data, which has 300 ps to spare, so a delay chain ahead of each gate's clock pin moves them
# toward the mean. The row registers keep their early clock, since they drive the SRAM addresses.

namespace eval grant_clock {}

# Register clock pins behind a clock net, through clock buffers and inverters
proc grant_clock::sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pins {*}[grant_clock::sinks [$output getNet]] }
        } else {
            lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

# Mean latency in ps at the first corner of the registers named, or of all registers
proc grant_clock::mean {{names {}}} {
    set corner [lindex [sta::scenes] 0]
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
    set times {}
    dict for {pin corners} $latencies {
        if {[llength $names] && [sta::get_full_name $pin] ni $names} continue
        lappend times [dict get $corners $corner]
    }
    if {![llength $times]} { error "grant_clock: no clocked register among [llength $names] pins" }
    return [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# One buffer between a gate's clock pin and the net that fed it
proc grant_clock::insert {gate master index} {
    set block [ord::get_db_block]
    set pin [$gate findITerm CLK]
    set feed [$pin getNet]
    set name "[string map {. _ / _} [$gate getName]]_delay_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
}

# count buffers ahead of each gate. The placement estimate puts the picks within 10 ps of the mean; after
# routing the payload trees' long leaf nets slow down and the picks come out 60 to 75 ps ahead (partition
# routes 3 and 4), so the count is set from the routed result, not measured here.
proc grant_clock::delay {gate_names master_name count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "grant_clock: no $master_name" }
    foreach gate_name $gate_names {
        set gate [$block findInst $gate_name]
        if {$gate eq "NULL"} { error "grant_clock: no clock gate $gate_name" }
        set sinks [grant_clock::sinks [[$gate findITerm GCLK] getNet]]
        set before [expr {[grant_clock::mean $sinks] - [grant_clock::mean]}]
        for {set index 1} {$index <= $count} {incr index} { grant_clock::insert $gate $master $index }
        puts [format "grant_clock: %s, %d registers, %d buffers, %+.1f ps to %+.1f ps from the mean (estimate)" \
            $gate_name [llength $sinks] $count $before [expr {[grant_clock::mean $sinks] - [grant_clock::mean]}]]
    }
}
