source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set start [clock seconds]
set block [ord::get_db_block]
if {[info exists ::env(WFB_TOP_SDC)]} {
    set func_sdc $::env(WFB_TOP_SDC)
} else {
    set func_sdc $::env(WFB_SLICE_SDC)
}
set shift_sdc [string map {.func.sdc .shift.sdc} $func_sdc]

# The HB delay cells serve hold repair only, as in the flow's repair stages.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells] == 0} {
    error "no HB delay cells in the libraries"
}
set_dont_use $delay_cells

# PARASITICS
# One extraction of the routed wires, read for each corner over placement
# estimates, which then serve the nets that the repair changes.
define_process_corner -ext_model_index 0 X
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}
read_extraction 5_4_eco_before

# MEASURES
# Each mode with its own constraints, as sign-off reads them: setup at the
# slow corner, hold at the fast one, and slew and capacitance at both. The
# repair then reads the flow's constraints again, with the scan controls free
# so that shift paths get hold repair too.
proc count_violated {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [regexp -all {VIOLATED} $text]
}

proc eco_measure {label} {
    global func_sdc shift_sdc
    set stem $::env(REPORTS_DIR)/5_4_eco_${label}
    set ::clock_tree_built 1
    unset -nocomplain ::env(WFB_SCAN_FREE)
    foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
        read_sdc $sdc
        report_checks -path_delay max -corner slow -slack_max 0 -group_path_count 100000 \
            -endpoint_path_count 1 -format end > ${stem}_${mode}_setup.rpt
        report_checks -path_delay min -corner fast -slack_max 0 -group_path_count 100000 \
            -endpoint_path_count 1 -format end > ${stem}_${mode}_hold.rpt
        puts [format "ECO %s, %s mode: setup %.1f ps at slow (%d endpoints), hold %.1f ps at fast (%d endpoints)" \
            $label $mode [worst_slack -max -corner slow] [count_violated ${stem}_${mode}_setup.rpt] \
            [worst_slack -min -corner fast] [count_violated ${stem}_${mode}_hold.rpt]]
    }
    report_check_types -max_slew -violators -digits 3 > ${stem}_slew.rpt
    report_check_types -max_capacitance -violators -digits 3 > ${stem}_capacitance.rpt
    puts [format "ECO %s: %d pins over the slew limit, %d over the capacitance limit" \
        $label [count_violated ${stem}_slew.rpt] [count_violated ${stem}_capacitance.rpt]]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set ::env(WFB_SCAN_FREE) 1
    read_sdc $func_sdc
}
eco_measure before

# CELLS AND NETS BEFORE THE EDITS
# A cell counts as resized only when its footprint changes. The threshold
# flavours of a cell share one footprint and its pins, so a flavour swap
# keeps both the placement and the wires.
remove_fillers
proc footprint {inst} {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} name
    return $name
}
proc pin_set {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [pin_set $net]
    }
}

# PORT-SIDE DELAY CELLS
# A hold delay cell put on an input port's net, away from the pin and ahead
# of the port's buffer, takes the port's whole wire at a slow slew: on the
# seventh strip lsu_fill_data[408] drove 42.4 fF into hold18179 at 295 ps and
# missed setup by 45.5 ps. Where such a cell is on a path short of setup, it
# is removed, and the hold repair below puts its delay beside the capturing
# register instead.
set port_cells {}
foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] != 1} {
        continue
    }
    set port [lindex [$input getBTerms] 0]
    if {[$port getIoType] ne "INPUT"} {
        continue
    }
    lassign [$port getFirstPinLocation] found port_x port_y
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {(abs($cell_x - $port_x) + abs($cell_y - $port_y)) / double([$block getDbUnitsPerMicron])}]
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    if {$distance > 10.0 && $slack < 20.0} {
        lappend port_cells [$inst getName]
        puts [format "ECO: %s on %s, %.1f um from the pin, setup slack %.1f ps" [$inst getName] [$port getName] $distance $slack]
    }
}
if {[llength $port_cells] > 0} {
    remove_buffers {*}$port_cells
}
puts "ECO: [llength $port_cells] port-side delay cells removed"

# A net whose pins changed loses its wires and guides at once. The resizer
# builds a net's tree from its wires, and failing that from the global routes
# once repair_timing has found the design routed and set the parasitics'
# source to detailed routing: on the first try repair_design stopped on a net
# that the hold repair had given a new pin (RSZ-0074, found route to 1 pins,
# expected 2). With these wires gone and the source set back to placement, it
# takes Steiner trees for them.
proc unwire_changed_nets {} {
    global nets_before
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_set $net]} {
            odb::dbWire_destroy [$net getWire]
            $net clearGuides
            incr count
        }
    }
    est::set_parasitics_src placement
    return $count
}
unwire_changed_nets

# REPAIR
# Hold first, with the delay cells, then slew and capacitance, then setup,
# then hold again for what setup repair undid. The incremental global router
# is not running here: every net that the resizer touches while it is, even
# by a change that it then undoes, loses its wires when the incremental route
# ends (20 cells swapped and swapped back on the seventh strip left 45 nets
# without wires).
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_dont_use $delay_cells
unwire_changed_nets
repair_design -slew_margin 10 -cap_margin 10 -verbose
unwire_changed_nets
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -verbose
unwire_changed_nets
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
set_dont_use $delay_cells

# LEGALIZATION
# Every cell that was there before and kept its footprint is locked, so
# that only new and resized cells move.
set changed [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set changed $name added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [footprint $inst]} {
        dict set changed $name resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $changed $name]
        && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        dict set changed $name moved
    }
}
set added [llength [lsearch -all [dict values $changed] added]]
set resized [llength [lsearch -all [dict values $changed] resized]]
set moved [llength [lsearch -all [dict values $changed] moved]]
set removed [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}]
puts "ECO: $added cells added, $resized resized, $moved moved, $removed removed"

# NETS TO ROUTE AGAIN
# A net loses its wires when its pins changed or one of its cells moved or
# took another footprint. Its old guides go too, so that only the global
# route below guides it.
proc wired_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_set $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
            set touched 1
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $net clearGuides
        lappend rerouted $name
    }
}
puts "ECO: [llength $rerouted] nets to route again, [wired_nets] nets keep their wires"

# NETS OVER NEW CELLS
# Where filler stood, unchanged nets may run on M1 and M2 over the site that
# a new or resized cell now takes. Held below, their wires could not move
# off its pins, so they are routed again too. The cells are looked up by
# 5 um tiles.
set tile [expr {5 * [$block getDbUnitsPerMicron]}]
set cell_tiles [dict create]
dict for {name kind} $changed {
    set box [[$block findInst $name] getBBox]
    for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
        for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
            dict lappend cell_tiles "$x $y" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set over 0
    odb::dbWirePathItr_begin $path_iterator [$net getWire]
    while {!$over && [odb::dbWirePathItr_getNextPath $path_iterator $path]} {
        while {!$over && [odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[odb::dbShape_isVia $shape]} {
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[odb::dbShape_getTechLayer $shape] getRoutingLevel]
            }
            if {$level > 2} {
                continue
            }
            set x0 [odb::dbShape_xMin $shape]
            set y0 [odb::dbShape_yMin $shape]
            set x1 [odb::dbShape_xMax $shape]
            set y1 [odb::dbShape_yMax $shape]
            for {set x [expr {$x0 / $tile}]} {!$over && $x <= $x1 / $tile} {incr x} {
                for {set y [expr {$y0 / $tile}]} {!$over && $y <= $y1 / $tile} {incr y} {
                    if {![dict exists $cell_tiles "$x $y"]} {
                        continue
                    }
                    foreach cell [dict get $cell_tiles "$x $y"] {
                        lassign $cell cx0 cy0 cx1 cy1
                        if {$x0 < $cx1 && $x1 > $cx0 && $y0 < $cy1 && $y1 > $cy0} {
                            set over 1
                        }
                    }
                }
            }
        }
    }
    if {$over} {
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        lappend rerouted [$net getName]
        incr crossing
    }
}
puts "ECO: $crossing unchanged nets run over new or resized cells on M1 or M2 and are routed again"

# ROUTING
# The global router routes only the nets without wires and takes the others'
# wires as obstructions, so the guides of unchanged nets stay as they are.
global_route -allow_congestion -congestion_iterations 5 -verbose
puts "ECO: [wired_nets] nets keep their wires after the global route"

# HELD WIRES
# Every net that keeps its wires is held while the detailed router runs: its
# shapes are copied into special wiring, its guides are set aside and the net
# is made special, so that the router takes its shapes as fixed and routes
# only the nets without wires. As ordinary routed nets they go through the
# router's first iteration in every window of the die: on the seventh strip
# that iteration was at 17.8 GB after 9 minutes and short of 20% of its
# windows, and the fourth strip's trial had reached 23.5 GB and 1,049,986
# violations at 30%. The shapes keep their exact rectangles, which a wire
# shape type other than NONE tells the router.
set held [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set special_wire [odb::dbSWire_create $net ROUTED]
    odb::dbWirePathItr_begin $path_iterator [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $path_iterator $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_iterator $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[odb::dbShape_isVia $shape]} {
                set point [odb::dbWirePathShape_point_get $path_shape]
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} {
                    set via [odb::dbShape_getVia $shape]
                }
                odb::dbSBox_create $special_wire $via [$point x] [$point y] COREWIRE
            } else {
                odb::dbSBox_create $special_wire [odb::dbShape_getTechLayer $shape] \
                    [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                    [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] COREWIRE
            }
        }
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
            [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    dict set held $net $guides
    $net clearGuides
    $net setSpecial
}
puts "ECO: [dict size $held] nets held as special wiring"

proc release_net {net guides} {
    foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested connected
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        if {$connected} {
            $created setIsConnectedToTerm 1
        }
    }
}

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
set log $::env(LOG_DIR)/5_4_eco.log
set retry 0
while {[catch {detailed_route {*}$arguments} message]} {
    # A pin that has lost its access point to a neighbour stops the router
    # (DRT-1231). If its net was held, that net is released, loses its wires
    # and is routed again.
    set handle [open $log]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set iterm [$block findITerm $pin]
        if {$iterm ne "NULL" && [dict exists $held [$iterm getNet]]} {
            lappend nets [$iterm getNet]
        }
    }
    if {[incr retry] > 3 || [llength $nets] == 0} {
        error "ECO: detailed routing stopped: $message"
    }
    foreach net [lsort -unique $nets] {
        puts "ECO: [$net getName] routed again after DRT-1231"
        release_net $net {}
        dict unset held $net
        odb::dbWire_destroy [$net getWire]
        $net clearGuides
        lappend rerouted [$net getName]
    }
    global_route -allow_congestion -congestion_iterations 5
}

dict for {net guides} $held {
    release_net $net $guides
}
if {![design_is_routed]} {
    error "ECO: nets left unrouted"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

read_extraction 5_4_eco_after
eco_measure after
puts [format "ECO: %d cells added, %d resized, %d nets routed again, %d s in all" \
    $added $resized [llength [lsort -unique $rerouted]] [expr {[clock seconds] - $start}]]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
