# Run as: openroad -no_splash -exit scripts/check_layout.tcl, from the project's
# root. LAYOUT_LEVELS names the levels to read (default both).

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

set levels [setting LAYOUT_LEVELS "wfb_slice wfb_top"]
set target_utilization [setting LAYOUT_UTILIZATION_PCT 52.0]
set utilization_margin [setting LAYOUT_UTILIZATION_MARGIN_PCT 3.0]
set channel_limit [setting LAYOUT_CHANNEL_MAX_UM 10.0]
set slvt_limit [setting LAYOUT_SLVT_MAX_PCT 35.0]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

# Each level's final database goes into a database of its own, so that the
# slice can be compared with the copies that the top places.
set blocks {}
foreach level $levels {
    if {$level ni {wfb_slice wfb_top}} {
        puts "FAIL: unknown level $level"
        exit 1
    }
    set file [setting LAYOUT_[string toupper [string map {wfb_ ""} $level]]_DB build/flow/$level/6_final.odb]
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set block [[$database getChip] getBlock]
    if {[$block getName] ne $level} {
        puts "FAIL: $file holds [$block getName], not $level"
        exit 1
    }
    dict set blocks $level $block
    puts "INPUT $level $file"
}

# CELL CENSUS
# Logic cells are the standard cells with a signal pin, so taps, fillers and
# decaps are left out of the threshold count. Utilization counts what the
# placement check counts: every instance but fillers and decaps, macros and
# taps included, over the core.
proc census {block} {
    set counts [dict create logic 0 slvt 0 logic_area 0.0 slvt_area 0.0 tap_area 0.0 macro_area 0.0 placed_area 0.0 slices 0]
    set kinds {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $kinds $name]} {
            set signals 0
            foreach pin [$master getMTerms] {
                incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
            }
            set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
            if {[$master isBlock]} {
                set kind macro
            } elseif {[string match FILL* $name] || [string match DECAP* $name]} {
                set kind filler
            } elseif {$signals == 0} {
                set kind tap
            } elseif {[string match *_ASAP7_75t_SL $name]} {
                set kind slvt
            } else {
                set kind logic
            }
            dict set kinds $name [list $kind $area]
        }
        lassign [dict get $kinds $name] kind area
        switch $kind {
            macro {
                dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
                if {$name eq "wfb_slice"} {
                    dict incr counts slices
                }
            }
            tap {
                dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
            }
            slvt {
                dict incr counts slvt
                dict set counts slvt_area [expr {[dict get $counts slvt_area] + $area}]
            }
        }
        if {$kind in {logic slvt}} {
            dict incr counts logic
            dict set counts logic_area [expr {[dict get $counts logic_area] + $area}]
        }
        if {$kind ne "filler"} {
            dict set counts placed_area [expr {[dict get $counts placed_area] + $area}]
        }
    }
    return $counts
}

proc check_slvt {label counts} {
    global slvt_limit
    set logic [dict get $counts logic]
    if {$logic == 0} {
        fail "$label has no logic cells"
        return
    }
    set share [expr {100.0 * [dict get $counts slvt] / $logic}]
    set area_share [expr {100.0 * [dict get $counts slvt_area] / [dict get $counts logic_area]}]
    puts [format "RESULT %-10s SLVT %d of %d logic cells, %.1f%% (%.1f%% of their area)" \
        $label [dict get $counts slvt] $logic $share $area_share]
    if {$share > $slvt_limit} {
        fail [format "%s SLVT share %.1f%% is over %s%%" $label $share $slvt_limit]
    }
}

# SLICE
if {[dict exists $blocks wfb_slice]} {
    set slice [dict get $blocks wfb_slice]
    set slice_counts [census $slice]
    set core [$slice getCoreArea]
    set core_area [expr {[um $slice [$core dx]] * [um $slice [$core dy]]}]
    set utilization [expr {100.0 * [dict get $slice_counts placed_area] / $core_area}]
    puts [format "RESULT wfb_slice  utilization %.1f%%: %.0f um2 of logic, %.0f of taps and %.0f of SRAMs in a %.0f um2 core" \
        $utilization [dict get $slice_counts logic_area] [dict get $slice_counts tap_area] \
        [dict get $slice_counts macro_area] $core_area]
    if {abs($utilization - $target_utilization) > $utilization_margin} {
        fail [format "slice utilization %.1f%% is outside %s%% +- %s" $utilization $target_utilization $utilization_margin]
    }
    check_slvt wfb_slice $slice_counts
}

# TOP
if {[dict exists $blocks wfb_top]} {
    set top [dict get $blocks wfb_top]
    set top_counts [census $top]
    check_slvt wfb_top $top_counts

    # The channels between u_slice0 and u_slice1, and between u_slice2 and
    # u_slice3. The top region lies between u_slice1 and u_slice2.
    foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
        set boxes {}
        foreach name [list $west $east] {
            set inst [$top findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] getName] ne "wfb_slice" || ![$inst isPlaced]} {
                fail "$name is not a placed wfb_slice"
                continue
            }
            lappend boxes [$inst getBBox]
        }
        if {[llength $boxes] != 2} {
            continue
        }
        lassign $boxes west_box east_box
        set channel [um $top [expr {[$east_box xMin] - [$west_box xMax]}]]
        set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
        puts [format "RESULT wfb_top    channel %s to %s %.3f um" $west $east $channel]
        if {$channel <= 0.0 || $overlap <= 0} {
            fail "$east does not stand east of $west in one row"
        } elseif {$channel > $channel_limit} {
            fail [format "channel between %s and %s is %.3f um, over %s um" $west $east $channel $channel_limit]
        }
    }

    # The channels are measured on the slice outline that the top placed,
    # which must be the final slice's die.
    if {[dict exists $blocks wfb_slice]} {
        set master [[$top getDb] findMaster wfb_slice]
        set die [$slice getDieArea]
        set placed [format "%.3f x %.3f" [um $top [$master getWidth]] [um $top [$master getHeight]]]
        set final [format "%.3f x %.3f" [um $slice [$die dx]] [um $slice [$die dy]]]
        if {$placed ne $final} {
            fail "the top places a wfb_slice of $placed um, and the final slice is $final um"
        }

        # The whole strip: the top's own cells and each copy of the slice.
        set copies [dict get $top_counts slices]
        set strip [dict create]
        foreach key {logic slvt logic_area slvt_area} {
            dict set strip $key [expr {[dict get $top_counts $key] + $copies * [dict get $slice_counts $key]}]
        }
        check_slvt strip $strip
    }
}

if {$failures > 0} {
    puts "LAYOUT CHECK FAILED: $failures findings"
    exit 1
}
puts "LAYOUT CHECK PASSED"
