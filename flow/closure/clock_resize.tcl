# Clock drivers sized up by a plan of scripts/checks/clock_slew.tcl, as an edit of flow/common/eco.tcl
# Not part of the build: make top-clock ran it at 24fa1e5, where the plan sized drivers up instead of
# swapping their threshold voltage, and its route stopped on DRT-1231.
set stream [open $::env(CLOCK_PLAN)]
set lines [split [string trim [read $stream]] \n]
close $stream
set block [ord::get_db_block]
foreach line $lines {
    if {$line eq ""} continue
    lassign $line name before after
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "clock_resize: $name is not in the design" }
    set master [[$inst getMaster] getName]
    if {$master ne $before} { error "clock_resize: $name is $master, not $before as planned" }
    set bigger [[ord::get_db] findMaster $after]
    if {$bigger eq "NULL" || ![$inst swapMaster $bigger]} { error "clock_resize: $name cannot take $after" }
    puts "eco: clock driver $name $before -> $after"
}
puts "eco: [llength [lsearch -all -inline -not -exact $lines {}]] clock drivers from $::env(CLOCK_PLAN)"
