# Stage margins from a routed run's endpoint records
# tclsh flow/setup/calibrate_margins.tcl build/flow/lbank/reports/asap7/lbank/base
#
# Each stage's margin must cover the largest slack loss from that stage to sign-off among the 500 worst
# endpoints at sign-off. Slacks in the records already have the stage margin added back.

set folder [lindex $argv 0]
if {$folder eq "" || ![file readable $folder/endpoints_final.txt]} {
    puts "MARGINS FAIL no endpoints_final.txt in '$folder'"
    exit 1
}

proc load {file} {
    set slacks {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[string match #* $line] || [llength $line] != 2} continue
        lassign $line pin slack
        if {![dict exists $slacks $pin]} { dict set slacks $pin $slack }
    }
    close $stream
    return $slacks
}

set final [load $folder/endpoints_final.txt]
set worst [lrange [lsort -real -index 1 [lmap {pin slack} $final { list $pin $slack }]] 0 499]
set margins {}
foreach stage {synth place cts grt} {
    set file $folder/endpoints_$stage.txt
    if {![file readable $file]} {
        puts "MARGINS FAIL no record for stage $stage"
        exit 1
    }
    set earlier [load $file]
    set loss 0.0
    set where ""
    set missing 0
    foreach entry $worst {
        lassign $entry pin slack
        if {![dict exists $earlier $pin]} {
            incr missing
            continue
        }
        set drop [expr {[dict get $earlier $pin] - $slack}]
        if {$drop > $loss} {
            set loss $drop
            set where $pin
        }
    }
    lappend margins $stage [expr {int(ceil($loss))}]
    puts [format "MARGINS %-5s largest loss to sign-off %.1f ps at %s (%d of the 500 not among its recorded endpoints)" $stage $loss $where $missing]
}
puts "MARGINS stage_margin_ps {[join $margins] route 0 final 0}"
