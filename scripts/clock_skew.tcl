# Run as: sta -no_splash -exit scripts/clock_skew.tcl, from the project's root,
# with FLAT_CORNER and FLAT_MODE set (see scripts/own_checks.mk).

source [file join [file dirname [info script]] flat_design.tcl]

set limit [setting SKEW_LIMIT_PS 100]
set clock_name clk
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
    stop "$design has no clock $clock_name in $mode"
}
set started [clock seconds]

# SINKS
# Register clock pins, which take in the SRAMs, and each SRAM's clock pin by
# name as well, so that a macro the timer does not see as a register still
# counts. Clock gates are not among the registers.
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macros [get_cells -hierarchical -quiet -filter "ref_name=~fakeram*" *]
set macro_cells [lmap cell $macros { get_full_name $cell }]
set macro_pins {}
foreach cell $macros {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            lappend macro_pins [get_full_name $pin]
        }
    }
}
if {[llength $macros] == 0 || [llength $macro_pins] != [llength $macros]} {
    stop "[llength $macros] SRAMs with [llength $macro_pins] clock pins in the flat design"
}

# ARRIVALS
# The latency of the clock's rising edge at each sink, midway between its
# early and late arrival, so that the derates do not count as skew. The
# timer's Tcl interface names a path's clock and edge only in its tag, so a
# tag of another form stops the check.
worst_slack -max
set edge_time [sta::time_sta_ui [$clock time rise]]
set latency {}
set unclocked {}
set ideal {}
dict for {name pin} $sinks {
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    set other 0
    foreach transition {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $transition $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (\w+)\)} [$path tag] -> source edge kind]} {
                    stop "unparsed path tag at $name: [$path tag]"
                }
                if {$source ne $clock_name} {
                    set other 1
                    continue
                }
                if {$edge ne "^"} {
                    continue
                }
                if {$kind ne "prop"} {
                    lappend ideal $name
                }
                set time [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
                if {$side eq "min"} {
                    lappend early $time
                } else {
                    lappend late $time
                }
            }
            $paths finish
        }
    }
    if {[llength $early] == 0 || [llength $late] == 0} {
        if {!$other} {
            lappend unclocked $name
        }
        continue
    }
    dict set latency $name [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
}

set failures 0
foreach name $macro_pins {
    if {![dict exists $latency $name]} {
        puts "FAIL: SRAM clock pin $name has no $clock_name arrival"
        incr failures
    }
}
if {[llength $unclocked] > 0} {
    puts "FAIL: [llength $unclocked] sinks with no clock arrival, first [lindex $unclocked 0]"
    incr failures
}
if {[llength $ideal] > 0} {
    puts "FAIL: [llength [lsort -unique $ideal]] sinks with an ideal clock, first [lindex $ideal 0]"
    incr failures
}
if {[dict size $latency] < 2} {
    stop "fewer than two $clock_name sinks"
}

# SPREAD BY LEVEL
proc group_of {name} {
    global design macro_cells
    set level [expr {[regexp {^(u_slice\d)/} $name -> slice] ? $slice : $design}]
    set kind [expr {[file dirname $name] in $macro_cells ? "SRAMs" : "registers"}]
    return "$level $kind"
}
set groups {}
dict for {name time} $latency {
    dict lappend groups [group_of $name] $time
}
foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts [format "GROUP %-9s %-9s %6d sinks, latency %6.1f to %6.1f ps" {*}$group [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# EARLIEST AND LATEST
set ranked [lsort -real -stride 2 -index 1 $latency]
set count [dict size $latency]
set shown [expr {min(5, $count / 2)}]
foreach {label first last} [list earliest 0 [expr {$shown - 1}] latest [expr {$count - $shown}] [expr {$count - 1}]] {
    foreach {name time} [lrange $ranked [expr {2 * $first}] [expr {2 * $last + 1}]] {
        puts [format "SINK %-8s %7.1f ps  %s (%s)" $label $time $name [group_of $name]]
    }
}

# RESULT
set earliest [lindex $ranked 1]
set latest [lindex $ranked end]
set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / $count}]
set skew [expr {$latest - $earliest}]
puts [format "RESULT %-9s %-5s %-2s %s skew %6.1f ps over %d sinks, latency %.1f to %.1f ps, mean %.1f ps" \
    $design $mode $corner $clock_name $skew $count $earliest $latest $mean]
if {$skew > $limit} {
    puts [format "FAIL: %s skew %.1f ps is over %s ps in %s at %s" $clock_name $skew $limit $mode $corner]
    incr failures
}
puts "TIME [expr {[clock seconds] - $started}] s of arrivals after loading"
if {$failures > 0} {
    puts "CLOCK SKEW CHECK FAILED"
    exit 1
}
puts "CLOCK SKEW CHECK PASSED"
