source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set start [clock seconds]
set block [ord::get_db_block]
set step $::env(ROUTE_ECO_STEP)
set edit_file $::env(RESULTS_DIR)/6_route_eco.txt
set func_sdc $::env(WFB_SLICE_SDC)
set shift_sdc [string map {.func.sdc .shift.sdc} $func_sdc]

# The flow's own barred cells, matched by name, since the timer's dont_use
# property does not show them.
proc barred {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The kit's cells allow 320 ps, which sign-off checks at the slow corner.
# Drivers of pins over 300 ps are taken, and their new cells are chosen for
# 270 ps, because new nets are judged on placement estimates, which leave out
# the detours that the router takes.
set slew_limit 320.0
set slew_detect 300.0
set slew_aim 270.0

# PARASITICS
# The extraction rewrites every net's wire encoding, and a database written
# after it lost M2 shapes on their way to the GDS (see flow/lib/vt_eco.tcl).
# So the choosing step writes only an edit list, and the applying step makes
# the edits on the unextracted database and extracts only after writing it.
proc read_extraction {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

# MEASURES
# Pins over a slew limit at the slow corner, as {pin slew} pairs, from the
# timer's report against a design-wide limit set for the purpose.
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set found {}
    foreach line [split $text "\n"] {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin line_limit slew]} {
            error "Route ECO: unread slew report line: $line"
        }
        lappend found $pin $slew
    }
    return $found
}

# Each mode with its own constraints, as sign-off reads them: setup at the
# slow corner, hold at the fast one. The flow's constraints, with the scan
# controls free, are read again at the end.
proc measure {label} {
    global func_sdc shift_sdc slew_limit slew_detect
    set ::clock_tree_built 1
    set scan_ports [get_ports {scan_en test_mode}]
    unset_path_exceptions -setup -from $scan_ports
    unset -nocomplain ::env(WFB_SCAN_FREE)
    set figures {}
    foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
        read_sdc $sdc
        set setup [worst_path_slack max]
        set hold [worst_path_slack min]
        set over [slew_violators $slew_limit]
        set worst [worst_slew_pin]
        puts [format "Route ECO %s, %s mode: setup %.1f ps (slow), hold %.1f ps (fast), %d pins over %.0f ps, %d over %.0f ps, worst slew %.1f ps" \
            $label $mode $setup $hold [expr {[llength $over] / 2}] $slew_limit \
            [expr {[llength [slew_violators $slew_detect]] / 2}] $slew_detect $worst]
        lappend figures [list $mode $setup $hold [expr {[llength $over] / 2}] $worst]
    }
    unset_case_analysis $scan_ports
    set ::env(WFB_SCAN_FREE) 1
    read_sdc $func_sdc
    return $figures
}

# The slack of the worst reported path. The timer's worst_slack read
# -1197 ps in shift mode where no path missed, so the paths are asked for.
proc worst_path_slack {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "Route ECO: no $side paths"
    }
    return [get_property [lindex $paths 0] slack]
}

# The block's setup and hold are the worst over both modes, as sign-off
# reports them. Neither may fall by more than the tolerance, nor below zero.
proc check_kept {before after tolerance} {
    foreach column {1 2} side {setup hold} {
        set worst_before [tcl::mathfunc::min {*}[lmap figures $before {lindex $figures $column}]]
        set worst_after [tcl::mathfunc::min {*}[lmap figures $after {lindex $figures $column}]]
        if {$worst_after < min($worst_before - $tolerance, 0.0) || $worst_after < $worst_before - $tolerance} {
            error [format "Route ECO: worst %s slack %.1f ps, was %.1f ps" $side $worst_after $worst_before]
        }
    }
}

# The highest slew of the design, which the timer reports alone when no pin
# is named.
proc worst_slew_pin {} {
    sta::redirect_string_begin
    report_check_types -max_slew -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {\n\s*\S+\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $text -> slew]} {
        error "Route ECO: unread slew report: $text"
    }
    return $slew
}

# The timer prints names without the escapes that it needs to find them.
proc find_port {name} {
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        set port [get_ports -quiet $pattern]
        if {[llength $port] == 1} {
            return $port
        }
    }
    return ""
}

proc find_net {name} {
    set plain [string map {\\ ""} $name]
    foreach pattern [list $name $plain [string map {[ \\[ ] \\]} $plain]] {
        set net [get_nets -quiet $pattern]
        if {[llength $net] == 1} {
            return $net
        }
    }
    error "Route ECO: no net $name"
}

proc db_net {net} {
    set found [sta::sta_to_db_net $net]
    if {$found in {NULL {}}} {
        error "Route ECO: the timer names net [get_full_name $net], which the database lacks"
    }
    return $found
}

proc find_pin {name} {
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] == 1} {
            return $pin
        }
    }
    error "Route ECO: no pin $name"
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# The driver of a load's net, which for a load that was just moved behind a
# buffer is that buffer's output.
proc new_driver {load} {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "Route ECO: [get_full_name $load] has no single driver"
    }
    return $driver
}

proc pin_slacks {pin} {
    return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# A change keeps a path's slack, or at least the flow's own margins.
proc slacks_kept {before after} {
    lassign $before setup_before hold_before
    lassign $after setup_after hold_after
    return [expr {$setup_after >= min($setup_before, $::env(SETUP_SLACK_MARGIN))
        && $hold_after >= min($hold_before, $::env(HOLD_SLACK_MARGIN))}]
}

proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm in {NULL {}}} {
        error "Route ECO: the timer names [get_full_name $pin], which the database lacks"
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Cells of the same function and flavour, larger than the given cell or of
# any size, smallest first.
proc sized_cells {cell {any_size 0}} {
    set master [get_lib_cells -of_objects $cell]
    set name [get_name $master]
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> family flavour]} {
        return {}
    }
    set area [get_property $master area]
    set found {}
    foreach candidate [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {
        set candidate_name [get_name $candidate]
        if {[dict exists $found $candidate_name] || [barred $candidate_name]
            || (!$any_size && [get_property $candidate area] <= $area) || ![sta::equiv_cells $master $candidate]} {
            continue
        }
        dict set found $candidate_name [get_property $candidate area]
    }
    return [lsort -real -index 1 -stride 2 $found]
}

if {$step eq "choose"} {
    read_extraction 6_route_eco_before
    set before [measure before]

    # DRIVERS
    # Every driver of a pin over the detection limit, in either mode, with its
    # loads over it.
    set drivers [dict create]
    foreach {name slew} [slew_violators $slew_detect] {
        set pin [find_port $name]
        if {$pin eq ""} {
            set pin [find_pin $name]
            set net [get_nets -of_objects $pin]
        } else {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
            }
            set net [find_net [[$bterm getNet] getName]]
        }
        if {[find_port $name] eq "" && [get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} {
                error "Route ECO: [get_full_name $pin] has no single driving cell"
            }
            dict lappend drivers [get_full_name $driver] [get_full_name $pin]
        }
        if {![dict exists $drivers [get_full_name $driver]]} {
            dict set drivers [get_full_name $driver] {}
        }
    }
    puts "Route ECO: [dict size $drivers] drivers with pins over $slew_detect ps"

    # UPSIZING
    # A larger cell of the same flavour keeps the wires, and the extracted
    # parasitics stay valid for it.
    set edits {}
    set buffered {}
    set extracted [dict create]
    foreach driver_name [dict keys $drivers] {
        set driver [find_pin $driver_name]
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        set original [get_name [get_lib_cells -of_objects $cell]]
        set net [get_nets -of_objects $driver]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        set ports {}
        foreach bterm [[db_net $net] getBTerms] {
            lappend ports [find_port [$bterm getName]]
        }
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set slacks [pin_slacks $driver]
        set slew_before [worst_slew [concat $loads $ports]]
        set chosen ""
        foreach {candidate area} [sized_cells $cell] {
            replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
            if {[worst_slew [concat $loads $ports $inputs]] <= $slew_aim && [slacks_kept $slacks [pin_slacks $driver]]} {
                set chosen $candidate
                break
            }
        }
        if {$chosen ne ""} {
            puts [format "Route ECO: %s %s -> %s, worst load slew %.1f -> %.1f ps" $cell_name $original $chosen \
                $slew_before [worst_slew [concat $loads $ports]]]
            lappend edits [list resize $cell_name $chosen]
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */$original] 0]
        if {[llength $ports] > 0} {
            error "Route ECO: no larger $original brings port [get_full_name $ports] under $slew_aim ps"
        }
        lappend buffered $driver_name
        dict set extracted $driver_name $slew_before
    }

    # BUFFERING
    # A driver that no larger cell helps has a wire too long for it. A buffer
    # takes the loads over the limit, halfway between the driver and their
    # centre. The estimates are made afresh and the extraction read again
    # first, because the upsizing trials left nets that the estimator would
    # otherwise refuse (EST-0104). The two nets that the buffer leaves are
    # judged on placement estimates, which read the routed net's slew about
    # half too low, so each estimate is scaled by the ratio of extracted to
    # estimated slew that its net had before the edit.
    set ratio [dict create]
    if {[llength $buffered] > 0} {
        estimate_parasitics -placement
        foreach driver_name $buffered {
            set net [get_nets -of_objects [find_pin $driver_name]]
            set estimated [worst_slew [get_pins -of_objects $net -filter "direction==input"]]
            dict set ratio $driver_name [expr {max(1.0, [dict get $extracted $driver_name] / $estimated)}]
            puts [format "Route ECO: %s slew %.1f ps extracted, %.1f ps estimated" \
                $driver_name [dict get $extracted $driver_name] $estimated]
        }
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_route_eco_before.spef
        }
    }
    set buffers {}
    foreach driver_name $buffered {
        set driver [find_pin $driver_name]
        set cell [get_cells -of_objects $driver]
        set flavour [lindex [split [get_name [get_lib_cells -of_objects $cell]] _] end]
        set net [get_nets -of_objects $driver]
        set far {}
        foreach name [dict get $drivers $driver_name] {
            lappend far [find_pin $name]
        }
        lassign [pin_location $driver] driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $far {
            lassign [pin_location $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
        set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
        insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_$flavour] 0] -net [get_full_name $net] \
            -load_pins $far -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
        set buffer_name [get_full_name [get_cells -of_objects [new_driver [lindex $far 0]]]]
        dict set buffers $driver_name [list $buffer_name $flavour [get_full_name $net] [dict get $drivers $driver_name] $x $y]
    }
    foreach driver_name [dict keys $buffers] {
        lassign [dict get $buffers $driver_name] buffer_name flavour net_name far x y
        set buffer [get_cells $buffer_name]
        set pins [concat [get_pins -of_objects $buffer -filter "direction==input"] \
            [get_pins -of_objects [get_nets -of_objects [new_driver [find_pin [lindex $far 0]]]] -filter "direction==input"] \
            [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]]
        set slacks [pin_slacks [find_pin $driver_name]]
        set chosen ""
        foreach {candidate area} [sized_cells $buffer 1] {
            replace_cell $buffer [lindex [get_lib_cells */$candidate] 0]
            set scaled [expr {[worst_slew $pins] * [dict get $ratio $driver_name]}]
            if {$scaled <= $slew_aim && [slacks_kept $slacks [pin_slacks [new_driver [find_pin [lindex $far 0]]]]]} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            error "Route ECO: no buffer at ($x, $y) brings the loads of $driver_name under $slew_aim ps"
        }
        puts [format "Route ECO: %s %s at (%.1f, %.1f) for %d loads of %s, worst slew %.1f ps estimated, %.1f ps scaled" \
            $buffer_name $chosen $x $y [llength $far] $driver_name [worst_slew $pins] $scaled]
        lappend edits [list buffer $buffer_name $chosen $net_name $far $x $y \
            [get_full_name [get_nets -of_objects [find_pin [lindex $far 0]]]]]
    }

    # CHECK AND EDIT LIST
    set left [slew_violators $slew_detect]
    if {[llength $left] > 0} {
        error "Route ECO: still over $slew_detect ps after the edits: $left"
    }
    set after [measure estimated]
    check_kept $before $after 0.1
    file delete -force $::env(RESULTS_DIR)/6_route_eco_access.txt
    set handle [open $edit_file w]
    foreach figures $before {
        puts $handle [concat before $figures]
    }
    foreach edit $edits {
        puts $handle $edit
    }
    close $handle
    puts "Route ECO: [llength $edits] edits chosen in [expr {[clock seconds] - $start}] s"
    exit
}

if {$step ne "apply"} {
    error "Route ECO: unknown step $step"
}

# EDITS
set handle [open $edit_file]
set before {}
set edits {}
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "before"} {
        lappend before [lrange $line 1 end]
    } else {
        lappend edits $line
    }
}
close $handle
if {[llength $edits] == 0} {
    error "Route ECO: the edit list is empty"
}

remove_fillers
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The incremental global router finds the nets whose pins the edits change,
# routes only them and keeps every other net's guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Buffers go in first, because a resized cell leaves nets that the estimator
# then refuses to build a buffer on (EST-0104).
set dbu [$block getDbUnitsPerMicron]
foreach edit [lsearch -all -inline -index 0 $edits buffer] {
    lassign $edit kind buffer_name master net_name far x y buffer_net
    set loads {}
    foreach name $far {
        lappend loads [find_pin $name]
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net_name \
        -load_pins $loads -location [list $x $y] -buffer_name slew_buffer -net_name slew_net
    set driver [new_driver [lindex $loads 0]]
    if {[get_full_name [get_cells -of_objects $driver]] ne $buffer_name
        || [get_full_name [get_nets -of_objects $driver]] ne $buffer_net} {
        error "Route ECO: the buffer for $net_name came out as [get_full_name $driver], not $buffer_name"
    }
}
foreach edit [lsearch -all -inline -index 0 $edits resize] {
    lassign $edit kind cell_name master
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$master] 0]
}

# LEGALIZATION
# Every cell that is not new or resized is locked, so that only those move.
if {[env_var_exists_and_non_empty CELL_PAD_IN_SITES_DETAIL_PLACEMENT]} {
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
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
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
        && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        error "Route ECO: unchanged cell $name moved in legalization"
    }
}
foreach inst $changed {
    lassign [$inst getLocation] x y
    puts [format "Route ECO: %s %s placed at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# NETS TO ROUTE AGAIN
# Every net on a new or resized cell loses its wires. Its pins changed or
# moved, and a wire left on it would end where the old pin was.
set rerouted {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted [$net getName]
    }
}
set rerouted [lsort -unique $rerouted]
puts "Route ECO: [llength $rerouted] nets to route again: $rerouted"

# NEIGHBOURS OF THE NEW CELLS
# Wires of unchanged nets on M1 and M2, and their first vias, may stand over
# the sites that new and resized cells now take, and the pins of abutting
# cells may lose their access points (DRT-1231). The router keeps such wires
# fixed in its first three iterations, so they lose their wires at once and
# are routed again on their own guides: the first trial left 265 violations
# at 60% of the first iteration and stopped on DRT-1231 at the scan enable
# of a neighbouring flop.
set margin [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set areas {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
}
proc overlaps_area {x0 y0 x1 y1} {
    foreach area $::areas {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $x1 > $ax0 && $y0 < $ay1 && $y1 > $ay0} {
            return 1
        }
    }
    return 0
}
set neighbours {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[lsearch -exact $changed $inst] < 0 && [overlaps_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
                lappend neighbours $net
            }
        }
    }
}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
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
            if {$level <= 2 && [overlaps_area [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                    [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]} {
                set over 1
            }
        }
    }
    if {$over} {
        lappend neighbours $net
    }
}
set neighbour_names {}
foreach net [lsort -unique $neighbours] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend neighbour_names [$net getName]
    }
}
puts "Route ECO: [llength $neighbour_names] neighbouring nets routed again on their own guides"
set rerouted [lsort -unique [concat $rerouted $neighbour_names]]

# PINS THAT AN EARLIER SESSION COULD NOT REACH
set access_file $::env(RESULTS_DIR)/6_route_eco_access.txt
if {[file exists $access_file]} {
    set handle [open $access_file]
    foreach pin_name [lsort -unique [split [string trim [read $handle]] "\n"]] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "Route ECO: the access list names $pin_name, which has no net"
        }
        set net [$iterm getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "Route ECO: [$net getName] routed again for $pin_name (no access point in an earlier session)"
        lappend rerouted [$net getName]
    }
    close $handle
}
global_route -end_incremental -allow_congestion

# DETAILED ROUTING
# The router keeps every net that still has wires, and routes only the others
# in its first three iterations.
set arguments [list -output_drc $::env(REPORTS_DIR)/6_route_eco_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
if {[catch {detailed_route {*}$arguments} message]} {
    # A pin that lost its access point to a new neighbour stops the router
    # (DRT-1231). Its name goes to the access list, and the step must run
    # again in a new session, which drops that pin's net's wires before
    # routing. Within one session a second router call kept the stopped
    # call's 304 violations from its first iteration to its 64th, even with
    # the wires of every net it had routed destroyed in between.
    set handle [open $::env(LOG_DIR)/6_route_eco_apply.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {[llength $pins] == 0} {
        error "Route ECO: detailed routing stopped: $message"
    }
    set handle [open $access_file a]
    foreach {match pin_name} $pins {
        puts $handle $pin_name
    }
    close $handle
    error "Route ECO: [expr {[llength $pins] / 2}] pins without access point added to $access_file; run the step again"
}
set handle [open $::env(REPORTS_DIR)/6_route_eco_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations > 0} {
    error "Route ECO: $violations routing violations left"
}
if {![design_is_routed]} {
    error "Route ECO: nets left unrouted"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_route_eco_antennas.log] > 0} {
    error "Route ECO: antenna violations on the routed nets"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# CHECK
read_extraction 6_route_eco_after
set after [measure after]
foreach figures $after {
    lassign $figures mode setup hold slew_pins
    if {$slew_pins > 0} {
        error "Route ECO: $slew_pins pins over $slew_limit ps in $mode mode after routing"
    }
}
check_kept $before $after 1.0
puts "Route ECO: [llength $edits] edits, [llength [lsort -unique $rerouted]] nets routed again, [expr {[clock seconds] - $start}] s"
