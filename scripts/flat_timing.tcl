# Run as: sta -no_splash -exit scripts/flat_timing.tcl, from the project's root,
# with FLAT_CORNER and FLAT_MODE set (see scripts/own_checks.mk).

source [file join [file dirname [info script]] flat_design.tcl]

set least_slack [setting FLAT_MIN_SLACK_PS 0]
set started [clock seconds]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        stop "no slack found ($value): nothing is timed"
    }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1

# The worst endpoint of each level, to tell the slices' paths from the top's.
if {$design eq "wfb_top"} {
    foreach side {max min} {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            set endpoint [get_full_name [[$path_end path] pin]]
            set level [expr {[regexp {^(u_slice\d)/} $endpoint -> slice] ? $slice : $design}]
            set slack [sta::time_sta_ui [$path_end slack]]
            if {![info exists worst($side,$level)] || $slack < [lindex $worst($side,$level) 0]} {
                set worst($side,$level) [list $slack $endpoint]
            }
        }
    }
    foreach side {max min} {
        foreach level [list $design u_slice0 u_slice1 u_slice2 u_slice3] {
            if {[info exists worst($side,$level)]} {
                puts [format "LEVEL %s %-9s %8.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold "}] $level {*}$worst($side,$level)]
            }
        }
    }
}

# RESULT
set failures 0
puts [format "RESULT %-9s %-5s %-2s setup WNS %8.1f TNS %10.1f hold WNS %8.1f TNS %10.1f ps" \
    $design $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
foreach {check wns} [list setup $setup_wns hold $hold_wns] {
    if {$wns < $least_slack} {
        puts [format "FAIL: %s WNS %.1f ps is below %s ps in %s at %s" $check $wns $least_slack $mode $corner]
        incr failures
    }
}
puts "TIME [expr {[clock seconds] - $started}] s of timing after loading"
if {$failures > 0} {
    puts "FLAT TIMING FAILED"
    exit 1
}
puts "FLAT TIMING PASSED"
