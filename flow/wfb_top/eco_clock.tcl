# CLOCK TRIM ON THE ROUTED EXTRACTION
# Sourced by hold_eco.tcl after clock_balance.tcl, with the routed
# extraction read for both corners and the flow SDC read (which sources the
# sign-off command's clock-arrival procedures).
#
# Arrivals here are the sign-off's: midway between the early and the late
# latency of the active edge at one corner. The global-route balance
# (route.tcl) added the late arrival at a slice's clock pin to the slice's
# mean insertion delay, which is a midway figure, and compared that with the
# top's midway mean: with 5% of derating on about 370 ps of trunk, each slice
# was placed about 18 ps earlier than it read. The sixth strip's global route
# put the slices' registers 14 to 35 ps before the top's mean by its own
# measure, so 30 to 50 ps before it by the sign-off's.
#
# The slices' trunks are trimmed so that each slice's mean register arrival
# (its pin's midway arrival plus the abstract's insertion delay) sits at the
# middle of the top's own registers' span, not at their mean: the skew across
# the hierarchy is the span of all of them, and the slice's own registers
# spread about 94 ps around its mean (make clock-skew on the third slice
# build), so centring both spans keeps the whole span least.

# The midway arrival of the rising edge at a pin, in ps, at one corner.
proc pin_mid_arrival {pin_name clock corner} {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        error "no pin $pin_name"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
        error "no $clock arrival at $pin_name at $corner"
    }
    sta::time_sta_ui [dict get $times $clock $corner]
}

# The midway arrivals of the top's own registers at one corner (the slices
# are macros here and are left out), as in the sign-off's mean.
proc top_register_arrivals {clock corner} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
        error "no register on $clock has an arrival"
    }
    set arrivals {}
    dict for {pin corners} [dict get $all $clock] {
        if {[dict exists $corners $corner]} {
            lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register on $clock has an arrival at $corner"
    }
    return $arrivals
}

proc report_hierarchy_clock {label} {
    foreach corner {slow fast} {
        set handle [open $::env(SLICE_ABSTRACT)/wfb_slice_$corner.insertion]
        set insertion [string trim [read $handle]]
        close $handle
        set arrivals [top_register_arrivals clk $corner]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set slices {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq "wfb_slice"} {
                lappend slices [format "%s %.1f" [$inst getName] \
                    [expr {[pin_mid_arrival [$inst getName]/clk clk $corner] + $insertion}]]
            }
        }
        puts [format "Clock %s at %s: top registers %.1f to %.1f ps, mean %.1f ps; slice register means %s" \
            $label $corner $low $high [mean_of $arrivals] [join $slices ", "]]
    }
}

# Pads added to or taken out of each slice's trunk, at its start, until the
# slice's mean sits within half a pad of the middle of the top's span at the
# slow corner. Returns the pads added less those taken out.
proc trim_slice_trunks {step master} {
    set block [ord::get_db_block]
    set handle [open $::env(SLICE_ABSTRACT)/wfb_slice_slow.insertion]
    set insertion [string trim [read $handle]]
    close $handle
    set arrivals [top_register_arrivals clk slow]
    set target [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
    set change 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wfb_slice"} {
            continue
        }
        set name [$inst getName]
        set first [$block findInst clkbuf_trunk_${name}_0]
        if {$first eq "NULL"} {
            error "slice $name has no clock trunk"
        }
        set mean [expr {[pin_mid_arrival $name/clk clk slow] + $insertion}]
        set count [expr {int(round(($target - $mean) / $step))}]
        if {$count > 0} {
            set input [$first findITerm A]
            insert_chain [$input getNet] $count $master [$first getLocation] \
                "clkbuf_pad_eco_$name" [list $input]
        } elseif {$count < 0} {
            set pads [pads_above $first clkbuf_pad_*]
            set count [expr {-min(-$count, [llength $pads])}]
            foreach pad [lrange $pads 0 [expr {-$count - 1}]] {
                remove_pad $pad
            }
        }
        puts [format "Clock trim: %s registers at %.1f ps against the middle of the top's span %.1f ps, trunk pads %+d" \
            $name $mean $target $count]
        incr change $count
    }
    return $change
}
