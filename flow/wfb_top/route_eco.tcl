source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set start [clock seconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(ROUTE_ECO_STEP)
set edit_file $::env(RESULTS_DIR)/6_route_eco.txt
set access_file $::env(RESULTS_DIR)/6_route_eco_access.txt
set func_sdc $::env(WFB_TOP_SDC)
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

# Sign-off checks Liberty's limits at every corner: 320 ps on the kit's
# cells (227 ps on the SRAM pins). The slices' pins and the ports carry no
# limit, so they are counted apart and not repaired. As in the slice, drivers
# of pins over 300 ps are taken, and their new cells are chosen for 270 ps.
set slew_limit 320.0
set slew_detect 300.0
set slew_aim 270.0

# PARASITICS
# As in the slice, the choosing step writes only an edit list, and the
# applying step makes the edits on the unextracted database and extracts only
# after writing it (flow/lib/vt_eco.tcl: a database written after the
# extraction lost M2 shapes on their way to the GDS).
proc read_extraction {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

# NAMES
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

proc find_pin {name} {
    foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
        set pin [get_pins -quiet $pattern]
        if {[llength $pin] == 1} {
            return $pin
        }
    }
    error "Route ECO: no pin $name"
}

proc find_endpoint {name} {
    set port [find_port $name]
    if {$port ne ""} {
        return $port
    }
    return [find_pin $name]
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

proc lookup {dictionary key} {
    if {[dict exists $dictionary $key]} {
        return [dict get $dictionary $key]
    }
    return $key
}

proc lib_cell_name {cell} {
    return [get_name [get_lib_cells -of_objects $cell]]
}

# Pins of the slices and of the SRAMs, which no edit may resize.
proc on_block {pin} {
    return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
}

proc on_slice {pin} {
    return [expr {[lib_cell_name [get_cells -of_objects $pin]] eq "wfb_slice"}]
}

# MEASURES
# Pins over a slew limit, as {pin slew} pairs, from the timer's report
# against a design-wide limit set for the purpose: those with a Liberty
# limit, or with unlimited set, the slices' pins and the ports.
proc slew_violators {limit {unlimited 0}} {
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
        if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name line_limit slew]} {
            error "Route ECO: unread slew report line: $line"
        }
        set free [expr {[find_port $name] ne "" || [on_slice [find_pin $name]]}]
        if {$free == $unlimited} {
            lappend found $name $slew
        }
    }
    return $found
}

proc worst_of {pairs} {
    set worst 0.0
    foreach {name value} $pairs {
        set worst [expr {max($worst, $value)}]
    }
    return $worst
}

# The slack of the worst reported path at one corner. The timer's
# worst_slack read -1197 ps in the slice's shift mode where no path missed,
# so the paths are asked for.
proc worst_path_slack {side corner} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack -scenes $corner]
    if {[llength $paths] == 0} {
        error "Route ECO: no $side paths at $corner"
    }
    return [get_property [lindex $paths 0] slack]
}

# Each mode with its own constraints, as sign-off reads them: setup at the
# slow corner, hold at the fast one. The timer passes no clock edge through
# a clock gate whose test enable is held at 1, so in shift mode it leaves
# the registers behind the gates untimed; the flow's constraints, read again
# at the end with the scan controls free, time them, and all edits are
# judged on those. An endpoint that misses hold in a mode by more than it
# does on the flow's constraints keeps the difference in hold_offsets, which
# the hold edits add.
proc measure {label} {
    global func_sdc shift_sdc slew_limit slew_detect
    set ::clock_tree_built 1
    set scan_ports [get_ports {scan_en test_mode}]
    unset_path_exceptions -setup -from $scan_ports
    unset -nocomplain ::env(WFB_SCAN_FREE)
    set figures {}
    set missed [dict create]
    foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
        read_sdc $sdc
        set setup [worst_path_slack max slow]
        set hold [worst_path_slack min fast]
        foreach {name slack} [concat {*}[lmap path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0 -scenes fast] {
                list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
            }]] {
            if {![dict exists $missed $name] || $slack < [dict get $missed $name]} {
                dict set missed $name $slack
            }
        }
        set over [slew_violators $slew_limit]
        set near [slew_violators $slew_detect]
        set free [slew_violators $slew_limit 1]
        puts [format "Route ECO %s, %s mode: setup %.1f ps (slow), hold %.1f ps (fast), %d pins over %.0f ps, %d over %.0f ps, worst %.1f ps; %d slice and port pins over %.0f ps" \
            $label $mode $setup $hold [expr {[llength $over] / 2}] $slew_limit [expr {[llength $near] / 2}] $slew_detect \
            [worst_of $near] [expr {[llength $free] / 2}] $slew_limit]
        lappend figures [list $mode $setup $hold [expr {[llength $over] / 2}] [worst_of $near]]
    }
    unset_case_analysis $scan_ports
    set ::env(WFB_SCAN_FREE) 1
    read_sdc $func_sdc
    set ::hold_offsets [dict create]
    dict for {name slack} $missed {
        set offset [expr {$slack - [get_property [find_endpoint $name] slack_min]}]
        if {$offset < 0.0} {
            dict set ::hold_offsets $name $offset
        }
    }
    return $figures
}

# Neither setup nor hold may fall by more than the tolerance in either mode,
# nor may more pins go over the slew limit.
proc check_kept {before after tolerance} {
    foreach old $before new $after {
        lassign $old mode setup_before hold_before slew_before
        lassign $new mode setup_after hold_after slew_after
        if {$setup_after < $setup_before - $tolerance || $hold_after < $hold_before - $tolerance} {
            error [format "Route ECO: %s mode setup %.1f ps and hold %.1f ps, were %.1f and %.1f ps" \
                $mode $setup_after $hold_after $setup_before $hold_before]
        }
        if {$slew_after > $slew_before} {
            error "Route ECO: $slew_after pins over the slew limit in $mode mode, were $slew_before"
        }
    }
}

proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Load pins that have a Liberty limit.
proc limited_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        if {![on_slice $pin]} {
            lappend loads $pin
        }
    }
    return $loads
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

# The slacks at a cell's outputs and at the drivers of its inputs, since a
# larger input slows every other load of those drivers.
proc cell_slacks {cell} {
    set slacks {}
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        lappend slacks [get_full_name $pin] [pin_slacks $pin]
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            lappend slacks [get_full_name $driver] [pin_slacks $driver]
        }
    }
    return $slacks
}

proc cell_kept {before} {
    foreach {name slacks} $before {
        if {![slacks_kept $slacks [pin_slacks [find_pin $name]]]} {
            return 0
        }
    }
    return 1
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

# Cells of the same function and flavour, or of a faster flavour with
# faster set, larger than the given cell or of any size, smallest first. The
# delay cells HB1 to HB4 count as one family.
proc sized_cells {cell {any_size 0} {faster 0}} {
    set master [get_lib_cells -of_objects $cell]
    set name [get_name $master]
    if {[regexp {^HB\dxp67_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        set family HB*xp67
    } elseif {[regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $name -> family flavour]} {
        append family x*
    } else {
        return {}
    }
    set flavours [list $flavour]
    if {$faster} {
        set flavours [lrange {R L SL} [lsearch {R L SL} $flavour] end]
    }
    set area [get_property $master area]
    set found {}
    foreach candidate [get_lib_cells [lmap flavour $flavours {string cat */$family _ASAP7_75t_ $flavour}]] {
        set candidate_name [get_name $candidate]
        if {[dict exists $found $candidate_name] || [barred $candidate_name] || $candidate_name eq $name
            || (!$any_size && [get_property $candidate area] <= $area) || ![sta::equiv_cells $master $candidate]} {
            continue
        }
        dict set found $candidate_name [get_property $candidate area]
    }
    return [lsort -real -index 1 -stride 2 $found]
}

proc replace_by_name {cell master} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
}

# SLICE MARGINS
# The south margins under u_slice1 and u_slice2 take no new cell
# (margins.tcl). A new cell's location inside a slice, or in one of those
# margins, moves to the nearest side that is free: the north band, the
# channels and the outer slices' south margins.
proc clear_of_slices {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wfb_slice"} {
            continue
        }
        set box [$inst getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] x0 y0 x1 y1
        set inner [expr {[$inst getName] in {u_slice1 u_slice2}}]
        if {$x <= $x0 || $x >= $x1 || $y >= $y1 || ($y < $y0 && !$inner)} {
            continue
        }
        set sides [list [list [expr {$x0 - 1.0}] $y] [list [expr {$x1 + 1.0}] $y]]
        if {$y >= $y0} {
            lappend sides [list $x [expr {$y1 + 1.0}]]
            if {!$inner} {
                lappend sides [list $x [expr {$y0 - 1.0}]]
            }
        }
        set best {}
        foreach side $sides {
            lassign $side side_x side_y
            set distance [expr {abs($side_x - $x) + abs($side_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $side_x $side_y]
            }
        }
        return [lrange $best 1 2]
    }
    return [list $x $y]
}

# EXTRACTION OF EDITED NETS
# A delay cell beside its register takes the register pin's place on the
# net, which keeps its routed wire. Its section of the extraction, with the
# register pin renamed to the cell's input, is read back over the estimate
# that the edit left. spef_sections returns the file's header and the named
# nets' sections, with every name-map index written out.
proc spef_sections {spef nets} {
    set handle [open $spef]
    set header {}
    set map [dict create]
    set sections [dict create]
    set part header
    while {[gets $handle line] >= 0} {
        switch -- $part {
            header {
                if {$line eq "*NAME_MAP"} {
                    set part map
                } else {
                    lappend header $line
                }
            }
            map {
                if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
                    dict set map $index $name
                } elseif {[string match {\*PORTS*} $line] || [string match {\*D_NET *} $line]} {
                    set part nets
                }
            }
            nets {
                if {[string match {\*D_NET *} $line]} {
                    set name [lookup $map [string range [lindex $line 1] 1 end]]
                    set plain [string map {\\ ""} $name]
                    if {[dict exists $nets $plain]} {
                        set part section
                        set lines [list [list *D_NET $name [lindex $line 2]]]
                    }
                }
            }
            section {
                if {$line eq "*END"} {
                    dict set sections $plain $lines
                    set part nets
                    continue
                }
                set words {}
                foreach word [split $line] {
                    if {[regexp {^\*(\d+)(:\S+)?$} $word -> index rest]} {
                        set word [dict get $map $index]$rest
                    }
                    lappend words $word
                }
                lappend lines $words
            }
        }
    }
    close $handle
    return [list $header $sections]
}

# renames maps each net to its {old_pin new_pin} pairs. Coupling to other
# nets is grounded, as the full read does.
proc read_renamed {path header sections renames} {
    set handle [open $path w]
    puts $handle [join $header "\n"]
    dict for {net pairs} $renames {
        lassign [lindex [dict get $sections $net] 0] keyword name cap
        set rename {}
        foreach {old new} $pairs {
            dict set rename [string map {/ :} $old] [string map {/ :} $new]
        }
        puts $handle "\n*D_NET $name $cap"
        set own {}
        set part ""
        foreach words [lrange [dict get $sections $net] 1 end] {
            if {[lindex $words 0] in {*CONN *CAP *RES}} {
                set part [lindex $words 0]
                puts $handle $part
                continue
            }
            set words [lmap word $words {
                expr {[dict exists $rename [string map {\\ ""} $word]] ? [dict get $rename [string map {\\ ""} $word]] : $word}
            }]
            if {$part eq "*CONN"} {
                dict set own [lindex $words 1] 1
            } elseif {$part eq "*CAP" && [llength $words] == 4} {
                lassign $words index first second value
                if {![dict exists $own $first] && [string first $name: $first] != 0} {
                    set first $second
                }
                set words [list $index $first $value]
            }
            puts $handle [join $words]
        }
        puts $handle "*END"
    }
    close $handle
    foreach corner {slow fast} {
        read_spef -name $corner $path
    }
}

if {$step eq "choose"} {
    read_extraction 6_route_eco_before
    set before [measure before]
    set hold_offsets $::hold_offsets
    set resized [dict create]
    set edits {}
    set left {}

    # DRIVERS
    # Every driver of a pin over the detection limit, with its loads over it.
    # A port is left as it is, since its input buffer is the port's own.
    set drivers [dict create]
    foreach {name slew} [slew_violators $slew_detect] {
        set pin [find_pin $name]
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            if {[llength $driver] != 1} {
                lappend left "$name (driven by a port)"
                continue
            }
        }
        set driver_name [get_full_name $driver]
        if {![dict exists $drivers $driver_name]} {
            dict set drivers $driver_name {}
        }
        if {$driver ne $pin} {
            dict lappend drivers $driver_name $name
        }
    }
    puts "Route ECO: [dict size $drivers] drivers with pins over $slew_detect ps"

    # UPSIZING
    # A larger cell of the same flavour keeps the wires, and the extracted
    # parasitics stay valid for it. A clock driver is kept only if neither
    # worst slack falls, and is never buffered, since a buffer on a clock net
    # would need the tree's layers and rules.
    set buffered {}
    set extracted [dict create]
    set worst_setup [worst_path_slack max slow]
    set worst_hold [worst_path_slack min fast]
    foreach driver_name [dict keys $drivers] {
        set driver [find_pin $driver_name]
        set net [get_nets -of_objects $driver]
        set loads [concat $driver [limited_loads $net]]
        set clock [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
        set slew_before [worst_slew $loads]
        if {[on_block $driver]} {
            lappend buffered $driver_name
            dict set extracted $driver_name $slew_before
            continue
        }
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        set original [lib_cell_name $cell]
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set input_slew [worst_slew $inputs]
        set slacks [cell_slacks $cell]
        set chosen ""
        foreach {candidate area} [sized_cells $cell] {
            replace_by_name $cell $candidate
            if {[worst_slew $loads] <= $slew_aim && [worst_slew $inputs] <= max($input_slew, $slew_aim)
                && [cell_kept $slacks]
                && (!$clock || ([worst_path_slack max slow] >= $worst_setup && [worst_path_slack min fast] >= $worst_hold))} {
                set chosen $candidate
                break
            }
        }
        if {$chosen ne ""} {
            puts [format "Route ECO: %s %s -> %s, worst slew %.1f -> %.1f ps" $cell_name $original $chosen \
                $slew_before [worst_slew $loads]]
            dict set resized $cell_name $chosen
            continue
        }
        replace_by_name $cell $original
        if {$clock} {
            lappend left "$driver_name (clock driver, no larger cell keeps the slacks)"
        } else {
            lappend buffered $driver_name
            dict set extracted $driver_name $slew_before
        }
    }

    # SETUP BY SIZING
    # Along the worst path to each endpoint that misses setup at the slow
    # corner, each cell may take another size or a faster flavour of its
    # family. The change that gains most at the endpoint is kept if the cell's
    # pins and its fanin drivers keep their slacks and no slew rises over the
    # aim, and the endpoint is taken again until nothing gains half a
    # picosecond. Registers and clock nets are left alone. The timer frees
    # its path ends at its next path search, so only pins are kept.
    set endpoints [lmap path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
        -slack_max 0 -scenes slow] {get_property $path_end endpoint}]
    foreach endpoint $endpoints {
        set slack_before [get_property $endpoint slack_max]
        for {set round 1} {$round <= 10} {incr round} {
            set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -scenes slow] 0]
            set slack [get_property $path slack]
            set pins [lmap point [get_property $path points] {get_property $point pin}]
            if {$slack >= 0.0} {
                break
            }
            set best [list 0.5 "" ""]
            foreach pin $pins {
                if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output" || [on_block $pin]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set original [lib_cell_name $cell]
                if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $original]
                    || [[sta::sta_to_db_net [get_nets -of_objects $pin]] getSigType] eq "CLOCK"} {
                    continue
                }
                set slacks [cell_slacks $cell]
                set loads [concat $pin [limited_loads [get_nets -of_objects $pin]]]
                set inputs [get_pins -of_objects $cell -filter "direction==input"]
                set load_slew [worst_slew $loads]
                set input_slew [worst_slew $inputs]
                foreach {candidate area} [sized_cells $cell 1 1] {
                    replace_by_name $cell $candidate
                    set gain [expr {[get_property $endpoint slack_max] - $slack}]
                    if {$gain > [lindex $best 0] && [cell_kept $slacks]
                        && [worst_slew $loads] <= max($load_slew, $slew_aim) && [worst_slew $inputs] <= max($input_slew, $slew_aim)} {
                        set best [list $gain [get_full_name $cell] $candidate]
                    }
                }
                replace_by_name $cell $original
            }
            lassign $best gain cell_name candidate
            if {$cell_name eq ""} {
                break
            }
            puts [format "Route ECO: %s %s -> %s gains %.1f ps at %s" $cell_name [lib_cell_name [get_cells $cell_name]] \
                $candidate $gain [get_full_name $endpoint]]
            replace_by_name [get_cells $cell_name] $candidate
            dict set resized $cell_name $candidate
        }
        puts [format "Route ECO: setup at %s %.1f -> %.1f ps" [get_full_name $endpoint] $slack_before \
            [get_property $endpoint slack_max]]
    }

    # BUFFERING
    # A driver that no larger cell helps has a wire too long for it. A buffer
    # takes the loads over the limit, halfway between the driver and their
    # centre. The estimates are made afresh and the extraction read again
    # first, because the sizing trials left nets that the estimator would
    # otherwise refuse (EST-0104). The two nets that the buffer leaves are
    # judged on placement estimates, which read the routed net's slew about
    # half too low, so each estimate is scaled by the ratio of extracted to
    # estimated slew that its net had before the edit. All buffers go in
    # before any is sized, and the constraints are read again in between:
    # the port delays count from a register's clock pin, and in one trial on
    # the seventh strip the worst setup read +692.3 ps after an insertion,
    # with the port paths (-45.4 ps) gone from the top of the list.
    estimate_parasitics -placement
    set ratio [dict create]
    foreach driver_name $buffered {
        set driver [find_pin $driver_name]
        set estimated [worst_slew [concat $driver [limited_loads [get_nets -of_objects $driver]]]]
        dict set ratio $driver_name [expr {max(1.0, [dict get $extracted $driver_name] / $estimated)}]
        puts [format "Route ECO: %s slew %.1f ps extracted, %.1f ps estimated" \
            $driver_name [dict get $extracted $driver_name] $estimated]
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_route_eco_before.spef
    }
    set buffers {}
    set new_nets {}
    foreach driver_name $buffered {
        set driver [find_pin $driver_name]
        set net [get_nets -of_objects $driver]
        set far [lmap name [dict get $drivers $driver_name] {find_pin $name}]
        if {[llength $far] == 0} {
            set far [limited_loads $net]
        }
        set flavour L
        if {![on_block $driver]} {
            regexp {_(R|L|SL)$} [lib_cell_name [get_cells -of_objects $driver]] -> flavour
        }
        lassign [pin_location $driver] driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $far {
            lassign [pin_location $pin] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        lassign [clear_of_slices [expr {($driver_x + $sum_x / [llength $far]) / 2}] \
            [expr {($driver_y + $sum_y / [llength $far]) / 2}]] x y
        set slacks [pin_slacks $driver]
        set net_name [get_full_name $net]
        insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_$flavour] 0] -net $net_name \
            -load_pins $far -location [list $x $y] -buffer_name eco_slew -net_name eco_slew_net
        set buffer [get_cells -of_objects [new_driver [lindex $far 0]]]
        set buffer_net [get_full_name [get_nets -of_objects [lindex $far 0]]]
        lappend buffers [list $driver_name [get_full_name $buffer] $net_name [lmap pin $far {get_full_name $pin}] \
            $x $y $buffer_net $slacks]
        lappend new_nets $net_name $buffer_net
    }
    if {[llength $buffers] > 0} {
        read_sdc $func_sdc
    }
    foreach entry $buffers {
        lassign $entry driver_name buffer_name net_name far x y buffer_net slacks
        set buffer [get_cells $buffer_name]
        set pins [concat [get_pins -of_objects $buffer] [limited_loads [find_net $buffer_net]] \
            [limited_loads [find_net $net_name]]]
        set chosen ""
        foreach {candidate area} [sized_cells $buffer 1] {
            replace_by_name $buffer $candidate
            set scaled [expr {[worst_slew $pins] * [dict get $ratio $driver_name]}]
            if {$scaled <= $slew_aim && [slacks_kept $slacks [pin_slacks [get_pins $buffer_name/Y]]]} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            error "Route ECO: no buffer at ($x, $y) brings the loads of $driver_name under $slew_aim ps"
        }
        puts [format "Route ECO: %s %s at (%.1f, %.1f) for %d loads of %s, worst slew %.1f ps estimated, %.1f ps scaled" \
            $buffer_name $chosen $x $y [llength $far] $driver_name [worst_slew $pins] $scaled]
        lappend edits [list buffer $buffer_name $chosen $net_name $far $x $y $buffer_net]
    }

    # HOLD
    # Each endpoint that misses hold at the fast corner gets a delay cell
    # beside its pin, so that the net's own driver still drives the routed
    # wire and the delay cell only the stub to the register. On the seventh
    # strip a delay cell ahead of a port's input buffer drove 42 fF and cost
    # that port 45.5 ps of setup. An endpoint at a port, or with its pin in a
    # margin that takes no new cells, is listed.
    set missed [dict create]
    foreach endpoint [lmap path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max 0 -scenes fast] {get_property $path_end endpoint}] {
        dict set missed [get_full_name $endpoint] 1
    }
    foreach name [dict keys $hold_offsets] {
        dict set missed $name 1
    }
    set holds {}
    foreach endpoint_name [dict keys $missed] {
        set endpoint [find_endpoint $endpoint_name]
        set offset [expr {[dict exists $hold_offsets $endpoint_name] ? [dict get $hold_offsets $endpoint_name] : 0.0}]
        if {[get_property $endpoint slack_min] + $offset >= 0.0} {
            continue
        }
        if {[sta::Pin_is_top_level_port $endpoint]} {
            lappend left "$endpoint_name (hold at a port)"
            continue
        }
        lassign [pin_location $endpoint] x y
        lassign [clear_of_slices $x $y] clear_x clear_y
        if {abs($clear_x - $x) + abs($clear_y - $y) > 2.0} {
            lappend left "$endpoint_name (hold, pin in a slice margin)"
            continue
        }
        set net [get_nets -of_objects $endpoint]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {[llength $driver] != 1} {
            lappend left "$endpoint_name (hold, driven by a port)"
            continue
        }
        lappend holds [list $endpoint_name [get_full_name $net] [get_full_name $driver] $x $y $offset \
            [pin_slacks $endpoint] [pin_slacks $driver] [get_property $endpoint slew_max]]
    }
    set hold_nets [dict create]
    foreach hold $holds {
        dict set hold_nets [string map {\\ ""} [lindex $hold 1]] 1
    }
    lassign [spef_sections $::env(RESULTS_DIR)/6_route_eco_before.spef $hold_nets] header sections
    set renames [dict create]
    set inserted {}
    foreach hold $holds {
        lassign $hold endpoint_name net_name driver_name x y
        set endpoint [find_pin $endpoint_name]
        insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] -net $net_name \
            -load_pins $endpoint -location [list $x $y] -buffer_name eco_hold -net_name eco_hold_net
        set cell_name [get_full_name [get_cells -of_objects [new_driver $endpoint]]]
        set plain [string map {\\ ""} $net_name]
        if {[dict exists $sections $plain] && $net_name ni $new_nets} {
            dict lappend renames $plain $endpoint_name $cell_name/A
        }
        lappend inserted $cell_name
    }
    if {[dict size $renames] > 0} {
        read_renamed $::env(RESULTS_DIR)/6_route_eco_hold.spef $header $sections $renames
    }
    if {[llength $holds] > 0} {
        read_sdc $func_sdc
    }

    # For the record, the slew that the routed wire now brings to each delay
    # cell against the one that it brought to the endpoint, whose pin load
    # differs (5 fF at an SRAM data input).
    set worst_change {0.0 none}
    foreach hold $holds cell_name $inserted {
        if {[dict exists $renames [string map {\\ ""} [lindex $hold 1]]]} {
            set change [expr {[get_property [get_pins $cell_name/A] slew_max] - [lindex $hold 8]}]
            if {abs($change) > abs([lindex $worst_change 0])} {
                set worst_change [list $change [lindex $hold 0]]
            }
        }
    }
    puts [format "Route ECO: %d delay cells, %d on routed nets read back from the extraction; input slew %+.1f ps against the endpoint's at most (%s)" \
        [llength $inserted] [expr {[llength [concat {*}[dict values $renames]]] / 2}] {*}$worst_change]

    # Every delay cell is tried in each size and flavour. The smallest delay
    # that brings the endpoint to the flow's hold margin is kept, or else the
    # largest that keeps setup. A cell that neither helps nor keeps setup is
    # taken out again, and the nets read back from the extraction once more,
    # since the removal estimates them afresh.
    set delay_cells [lsort -unique [lmap cell [get_lib_cells */HB*xp67_ASAP7_75t_*] {get_name $cell}]]
    set removed 0
    foreach hold $holds cell_name $inserted {
        lassign $hold endpoint_name net_name driver_name x y offset endpoint_slacks driver_slacks
        set endpoint [find_pin $endpoint_name]
        set driver [find_pin $driver_name]
        set cell [get_cells $cell_name]
        set setup_floor [expr {min([lindex $endpoint_slacks 0], $::env(SETUP_SLACK_MARGIN))}]
        set chosen ""
        set fallback [list [expr {[lindex $endpoint_slacks 1] + $offset}] ""]
        foreach candidate $delay_cells {
            replace_by_name $cell $candidate
            set hold_slack [expr {[get_property $endpoint slack_min] + $offset}]
            if {[get_property $endpoint slack_max] < $setup_floor || ![slacks_kept $driver_slacks [pin_slacks $driver]]} {
                continue
            }
            if {$hold_slack >= $::env(HOLD_SLACK_MARGIN) && ($chosen eq "" || $hold_slack < [lindex $chosen 0])} {
                set chosen [list $hold_slack $candidate]
            }
            if {$hold_slack > [lindex $fallback 0] + 0.5} {
                set fallback [list $hold_slack $candidate]
            }
        }
        if {$chosen eq ""} {
            set chosen $fallback
        }
        set candidate [lindex $chosen 1]
        if {$candidate eq ""} {
            remove_buffers [list $cell_name]
            set plain [string map {\\ ""} $net_name]
            if {[dict exists $renames $plain]} {
                set pairs {}
                foreach {old new} [dict get $renames $plain] {
                    if {$new ne "$cell_name/A"} {
                        lappend pairs $old $new
                    }
                }
                dict set renames $plain $pairs
            }
            incr removed
            lappend left "$endpoint_name (hold, no delay cell keeps setup)"
            continue
        }
        replace_by_name $cell $candidate
        puts [format "Route ECO: %s %s beside %s, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" $cell_name $candidate \
            $endpoint_name [expr {[lindex $endpoint_slacks 1] + $offset}] [expr {[get_property $endpoint slack_min] + $offset}] \
            [lindex $endpoint_slacks 0] [get_property $endpoint slack_max]]
        lappend edits [list buffer $cell_name $candidate $net_name [list $endpoint_name] $x $y \
            [get_full_name [get_nets -of_objects $endpoint]]]
    }
    if {$removed > 0 && [dict size $renames] > 0} {
        read_renamed $::env(RESULTS_DIR)/6_route_eco_hold.spef $header $sections $renames
    }

    # CHECK AND EDIT LIST
    dict for {cell_name master} $resized {
        lappend edits [list resize $cell_name $master]
    }
    foreach {name slew} [slew_violators $slew_detect] {
        lappend left "$name ([format %.1f $slew] ps after the edits)"
    }
    puts "Route ECO: [llength $left] items left for the flow: [join $left {, }]"
    set after [measure estimated]
    check_kept $before $after 1.0
    file delete -force $access_file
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
# routes only them and keeps every other net's guides. The routing script
# bars the delay cells to the resizer, and they are freed here for the hold
# edits.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
unset_dont_use $::wfb_delay_cells
global_route -start_incremental

# Buffers and delay cells go in first, in the order chosen, because a
# resized cell leaves nets that the estimator then refuses to build a buffer
# on (EST-0104). The resizer numbers new cells and nets from its own count,
# so the names chosen are mapped to the names made here for the edits that
# follow.
set made [dict create]
foreach edit [lsearch -all -inline -index 0 $edits buffer] {
    lassign $edit kind buffer_name master net_name loads x y buffer_net
    set net_name [lookup $made $net_name]
    set pins {}
    foreach name $loads {
        lassign [split $name /] cell_name pin_name
        lappend pins [find_pin [lookup $made $cell_name]/$pin_name]
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -net $net_name \
        -load_pins $pins -location [list $x $y] -buffer_name eco_buffer -net_name eco_net
    set driver [new_driver [lindex $pins 0]]
    dict set made $buffer_name [get_full_name [get_cells -of_objects $driver]]
    dict set made $buffer_net [get_full_name [get_nets -of_objects $driver]]
}
foreach edit [lsearch -all -inline -index 0 $edits resize] {
    lassign $edit kind cell_name master
    replace_by_name [get_cells $cell_name] $master
}

# LEGALIZATION
# Every cell that is not new or resized is locked, so that only those move,
# and the margin rule moves new cells out of the inner slices' south
# margins first (legalize_top skips locked cells).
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
legalize_top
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

# A resized cell may stay in a margin where it stood, and no other changed
# cell may end there.
set margins {}
foreach name {u_slice1 u_slice2} {
    set box [[$block findInst $name] getBBox]
    lappend margins [list [$box xMin] [$box yMin] [$box xMax]]
}
foreach inst $changed {
    lassign [$inst getLocation] x y
    puts [format "Route ECO: %s %s placed at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach margin $margins {
        lassign $margin x0 y0 x1
        if {$centre > $x0 && $centre < $x1 && [$box yMax] <= $y0
            && (![dict exists $cells_before [$inst getName]] || [lindex [dict get $cells_before [$inst getName]] 1] ne [list $x $y])} {
            error "Route ECO: [$inst getName] legalized into a south margin under an inner slice"
        }
    }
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
# As in the slice, unchanged nets whose M1 or M2 wires, or first vias, stand
# over the sites that changed cells now take lose their wires and are routed
# again on their own guides, since the router keeps such wires fixed in its
# first three iterations (DRT-1231 at a neighbouring flop in the slice). A
# net on a slice pin keeps its wires: the slices are hardened, and only a
# changed cell's own nets are routed again to them.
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
proc on_slice_pin {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "wfb_slice"} {
            return 1
        }
    }
    return 0
}
set neighbours {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[lsearch -exact $changed $inst] < 0 && ![[$inst getMaster] isBlock]
        && [overlaps_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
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
set kept_for_slices 0
foreach net [lsort -unique $neighbours] {
    if {[on_slice_pin $net]} {
        incr kept_for_slices
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend neighbour_names [$net getName]
    }
}
puts "Route ECO: [llength $neighbour_names] neighbouring nets routed again on their own guides, $kept_for_slices on slice pins kept"
set rerouted [lsort -unique [concat $rerouted $neighbour_names]]

# PINS THAT AN EARLIER SESSION COULD NOT REACH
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

# The incremental route is held to a few overflow iterations, as in the
# routing script: with the flow's 30 it was still in its maze router after
# 15 minutes on the first routed ECO's 429 nets.
global_route -end_incremental -congestion_iterations 5 -allow_congestion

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
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[catch {detailed_route {*}$arguments} message]} {
    # A pin that lost its access point to a new neighbour stops the router
    # (DRT-1231). Its name goes to the access list, and the step must run
    # again in a new session, which drops that pin's net's wires before
    # routing. In the slice, a second router call in the same session kept
    # the stopped call's violations from its first iteration to its 64th.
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
check_kept $before $after 1.0
puts "Route ECO: [llength $edits] edits, [llength [lsort -unique $rerouted]] nets routed again, [expr {[clock seconds] - $start}] s"
