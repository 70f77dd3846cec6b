# Run as: openroad -no_splash -exit scripts/check_floorplan.tcl
# with CHECK_DB (placed slice database) and CHECK_CONFIG (its flow settings).

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/wfb_slice/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/wfb_slice/config.mk"}]
# The outline gives 52% once routed. The tree, hold and repair buffers add
# about 13% to the placed area (6,420 um2 placed in the fifth slice build,
# 7,300 um2 routed in the fourth, with the same flow), so the placed slice is
# held to 46% here, and the routed one to 52% by the layout check.
set target_utilization 46.0
set utilization_margin 3.0
set die_area_limit 14300.0
set keepout_um 1.0
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

# Reports a group of checks as passed only when it added no failure.
set marked 0
proc pass {message} {
    global failures marked
    if {$failures == $marked} {
        puts "ok: $message"
    }
    set marked $failures
}

foreach file [list $db_file $config_file] {
    if {![file exists $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}

# FLOW SETTINGS
set settings {}
set handle [open $config_file r]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

proc setting {name} {
    global settings
    if {[dict exists $settings $name]} {
        return [dict get $settings $name]
    }
    return ""
}

if {[setting MAX_ROUTING_LAYER] ne "M6"} {
    fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not M6"
}
if {[setting MIN_ROUTING_LAYER] ni {M1 M2}} {
    fail "MIN_ROUTING_LAYER is '[setting MIN_ROUTING_LAYER]', not M1 or M2"
}
if {[setting MIN_CLK_ROUTING_LAYER] ni {M1 M2 M3 M4 M5 M6}} {
    fail "MIN_CLK_ROUTING_LAYER is '[setting MIN_CLK_ROUTING_LAYER]'"
}
pass "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"

read_db $db_file
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    global units
    expr {double($value) / $units}
}
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {$die_area > $die_area_limit} {
    fail [format "die %.2f x %.2f um, %.0f um2, over %.0f um2" [um [$die dx]] [um [$die dy]] $die_area $die_area_limit]
} else {
    pass [format "die %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] $die_area]
}

# UTILIZATION
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_margin} {
    fail [format "utilization %.1f%%, planned %.0f%% +- %.0f" $utilization $target_utilization $utilization_margin]
} else {
    pass [format "utilization %.1f%% of %.0f um2" $utilization $core_area]
}

# LANE STORES
set stores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        lappend stores $inst
    }
}
set stores [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $stores]
if {[llength $stores] != 8} {
    fail "[llength $stores] lane stores, expected 8"
}
set row_bottom [[[lindex $stores 0] getBBox] yMin]
set index -1
foreach inst $stores {
    incr index
    set name [$inst getName]
    set box [$inst getBBox]
    set expected [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], expected $expected as the [expr {$index % 2 == 0 ? "west" : "east"}] store of its pair"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box yMin] != $row_bottom || [um [expr {[$box yMin] - [$core yMin]}]] > 1.0} {
        fail "$name is off the south row (y [um [$box yMin]])"
    }
    if {$index % 2 == 1} {
        set channel [um [expr {[$box xMin] - [[[lindex $stores [expr {$index - 1}]] getBBox] xMax]}]]
        if {$channel < 12.0 || $channel > 16.0} {
            fail "pin channel of pair [expr {$index / 2}] is $channel um"
        }
    }
}
pass "[llength $stores] lane stores checked for row, orientation and pin channels"

# KEEP-OUTS
foreach inst $stores {
    set box [$inst getBBox]
    set want [list \
        [expr {max([$box xMin] - round($keepout_um * $units), [$core xMin])}] \
        [expr {max([$box yMin] - round($keepout_um * $units), [$core yMin])}] \
        [expr {min([$box xMax] + round($keepout_um * $units), [$core xMax])}] \
        [expr {min([$box yMax] + round($keepout_um * $units), [$core yMax])}]]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1]
            && [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "[$inst getName] has no $keepout_um um placement keep-out"
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} {
            continue
        }
        set other [$cell getBBox]
        if {[$other xMax] > [lindex $want 0] && [$other xMin] < [lindex $want 2]
            && [$other yMax] > [lindex $want 1] && [$other yMin] < [lindex $want 3]} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        fail "$intruders cells inside the keep-out of [$inst getName]"
    }
}
pass "keep-outs checked"

# PIN SIDES
set sides {
    north {^(prod_data|cons_data|cons_error|cons_ready|cmd_\w+|stat_\w+|clk|rst_n)(\[\d+\])?$}
    east  {^(spine_fill|spine_spill|feed_fill_in|feed_spill_out)\[\d+\]$}
    west  {^(feed_fill_out|feed_spill_in)\[\d+\]$}
    south {^(scan_in|scan_out|scan_en|test_mode)(\[\d+\])?$}
}
set position {}
set wrong 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set pins [$port getBPins]
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} {
                    fail "supply pin $name on [[$box getTechLayer] getName], not M6"
                }
            }
        }
        continue
    }
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "$name has no placed pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getRoutingLevel] > 6} {
        fail "$name is on $layer, above M6"
    }
    set side ""
    if {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    }
    set expected ""
    dict for {edge pattern} $sides {
        if {[regexp $pattern $name]} {
            set expected $edge
        }
    }
    if {$expected eq ""} {
        fail "$name belongs to no interface of the floorplan"
    } elseif {$side ne $expected} {
        incr wrong
        if {$wrong <= 10} {
            fail "$name is on the [expr {$side eq "" ? "inside" : $side}] edge, expected $expected"
        }
    }
    dict set position $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer]
}
if {$wrong > 10} {
    fail "[expr {$wrong - 10}] more pins on the wrong edge"
}

# Spine bits line up across the slice, and lanes run west to east.
set skewed 0
for {set bit 0} {$bit < 272} {incr bit} {
    foreach {inner outer} {spine_fill feed_fill_out spine_spill feed_spill_in} {
        set a "$inner\[$bit\]"
        set b "$outer\[$bit\]"
        if {![dict exists $position $a] || ![dict exists $position $b]} {
            incr skewed
            continue
        }
        if {[lindex [dict get $position $a] 1] != [lindex [dict get $position $b] 1]
            || [lindex [dict get $position $a] 2] ne [lindex [dict get $position $b] 2]} {
            incr skewed
        }
    }
}
if {$skewed > 0} {
    fail "$skewed spine bits do not line up with their feedthrough bits"
}
set previous -1
for {set lane 0} {$lane < 8} {incr lane} {
    set xs {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
        foreach bus {prod_data cons_data} {
            if {[dict exists $position "$bus\[$bit\]"]} {
                lappend xs [lindex [dict get $position "$bus\[$bit\]"] 0]
            }
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set xs [lsort -integer $xs]
    if {[lindex $xs 0] <= $previous} {
        fail "lane $lane data pins are not east of lane [expr {$lane - 1}]"
    }
    set previous [lindex $xs end]
}
pass "pin sides, spine alignment and lane order checked"

# SCAN FLOPS AND CHAINS
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        if {![string match SDFH* $master]} {
            fail "[$inst getName] is $master, not a scan flop"
        } else {
            dict set flops [$inst getName] 0
        }
    }
}

# The flops and scan outputs that a net reaches through buffers.
proc scan_sinks {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        set pin [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master] && $depth < 6} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_sinks [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} {
            lappend found [list port [$port getName]]
        }
    }
    return $found
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    set ended 0
    while {!$ended} {
        set sinks [scan_sinks $net 0]
        if {[llength $sinks] != 1} {
            fail "chain $chain forks or breaks after $length flops ([llength $sinks] scan loads)"
            break
        }
        lassign [lindex $sinks 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $object"
            }
            set ended 1
            break
        }
        if {[dict get $flops [$object getName]]} {
            fail "chain $chain meets [$object getName] a second time"
            break
        }
        dict set flops [$object getName] 1
        incr length
        set net [[$object findITerm QN] getNet]
    }
    lappend lengths $length
}
set unchained 0
dict for {name seen} $flops {
    if {!$seen} {
        incr unchained
    }
}
if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
}
pass "[dict size $flops] scan flops, chain lengths $lengths"

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures findings"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
