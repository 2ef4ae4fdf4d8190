# Stage setup margins and the endpoint record that calibrates them
# ORFS sources hooks inside a procedure, so shared state lives in ::margin.

namespace eval margin {}

# Sign-off uncertainty plus this stage's margin, on every clock; hold stays at sign-off's figure
proc margin::apply {stage} {
    uplevel #0 [list source $::env(SETUP_DIR)/margins.tcl]
    set margin [dict get $::stage_margin_ps $stage]
    set uncertainty [expr {$::signoff_setup_uncertainty_ps + $margin}]
    set_clock_uncertainty -setup $uncertainty [all_clocks]
    set ::margin::current $margin
    puts "margin: $stage adds $margin ps, setup uncertainty $uncertainty ps"
}

# Setup slack of up to 5,000 endpoints, worst first, with the stage margin taken back out, so that the
# 500 worst at sign-off can be found in every earlier stage
proc margin::record {stage} {
    set margin [expr {[info exists ::margin::current] ? $::margin::current : 0}]
    set file $::env(REPORTS_DIR)/endpoints_$stage.txt
    set stream [open $file w]
    puts $stream "# endpoint slack_ps (stage $stage, margin $margin ps added back)"
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [$path_end pin]]
        puts $stream [format "%s %.1f" $pin [expr {[sta::time_sta_ui [$path_end slack]] + $margin}]]
    }
    close $stream
    puts "margin: wrote $file"
}
