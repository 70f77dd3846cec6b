# THRESHOLD-SWAP ECO ON A ROUTED BLOCK
# Runs in the flow's environment of wfb_slice or wfb_top as part of make
# slice-final and top-final, between the fill step and the final report, on
# 6_1_fill.odb, whose swaps flow/lib/vt_eco_apply.tcl then makes. It only
# swaps cells for a faster flavour of the same cell (_R or _L to _SL, hold
# delay cells one flavour up): the flavours share footprint and pins, so the
# routing stays as it is and no router runs.
#
# Why: the second slice build met timing in the flow but missed at sign-off
# on its own extraction, by 24 ps on feedthrough bits and 20 ps on three
# store data inputs, with 30 pins over the slew limit; the strip had 570.
# Earlier ECOs that added buffers (flow/wfb_slice/eco.tcl at commit 719f9bc
# and before) needed a new global and detailed route of the slice and did
# not converge. On that slice database this script's extraction read the
# same worst setup and hold slack as sign-off (-24.0 and +0.6 ps); its swaps
# took the store inputs to +12.1 ps and the drivers over the slew limit from
# 22 to 15, and left the feedthrough bits, whose delay is the wire's.
#
# Rounds: extract the routed parasitics for both corners; swap the drivers
# of pins over 90% of the 320 ps slew limit (288 ps) at the slow corner;
# swap the combinational cells on paths with less than 10 ps of setup slack
# at the slow corner; then undo swaps on any path that now misses hold at
# the fast corner. Flops, clock gates and clock tree cells keep their
# flavour.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# PARASITICS
# One extraction, read for each corner, so that the fast corner is not timed
# on parasitics read for the slow one only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

# CONSTRAINTS
# The level's own flow SDC, with the scan controls free, so that hold is
# checked for both modes. It is read once the parasitics are in, since port
# delays count from the register nearest the mean clock arrival, which the
# constraints pick when they are read.
set ::clock_tree_built 1
if {[info exists ::env(WFB_TOP_SDC)]} {
    read_sdc $::env(WFB_TOP_SDC)
} else {
    read_sdc $::env(WFB_SLICE_SDC)
}

set setup_target 10.0
set slew_target 288
set block [ord::get_db_block]

proc eco_summary {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set slews [llength [eco_slew_drivers 320]]
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps, %d drivers over the slew limit" $label $setup $hold $slews]
}

# The faster flavour's master, or "" when there is none or the cell must keep
# its own. A hold delay cell of the _R flavour goes to _L only, so that it
# keeps most of the delay that it was put in for.
proc faster_master {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} {
        return ""
    }
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]} {
        return ""
    }
    set next SL
    if {[string match HB* $name] && $flavour eq "R"} {
        set next L
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    set faster [[ord::get_db] findMaster "${stem}$next"]
    if {$faster eq "NULL"} {
        return ""
    }
    return $faster
}

# Swaps an instance and records its old master, so that it can be undone.
proc swap_faster {inst} {
    set faster [faster_master $inst]
    if {$faster eq ""} {
        return 0
    }
    set ::eco_swapped([$inst getName]) [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$faster getName]] 0]
    return 1
}

proc swap_back {inst} {
    set name [$inst getName]
    if {![info exists ::eco_swapped($name)]} {
        return 0
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$::eco_swapped($name)] 0]
    unset ::eco_swapped($name)
    return 1
}

# Instances that drive a pin whose slew at the slow corner is over the given
# limit in ps, from the timer's own report of slew violators against a
# design-wide limit set for the purpose. The kit's cells allow 320 ps, which
# sign-off checks.
proc eco_slew_drivers {limit} {
    set block [ord::get_db_block]
    set_max_transition $limit [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition 320 [current_design]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} {
            continue
        }
        set inst [eco_inst $inst_name]
        set iterm [$inst findITerm $pin_name]
        if {[$iterm isOutputSignal]} {
            lappend drivers $inst
        } elseif {[$iterm getNet] ne "NULL" && [[$iterm getNet] getFirstOutput] ne "NULL"} {
            lappend drivers [[[$iterm getNet] getFirstOutput] getInst]
        }
    }
    return [lsort -unique $drivers]
}

# The database names escape the brackets that the timer's reports print
# plainly.
proc eco_inst {name} {
    if {![info exists ::eco_names]} {
        foreach inst [[ord::get_db_block] getInsts] {
            set ::eco_names([string map {\\ ""} [$inst getName]]) $inst
        }
    }
    set name [string map {\\ ""} $name]
    if {![info exists ::eco_names($name)]} {
        error "the timer names $name, which the database lacks"
    }
    return $::eco_names($name)
}

proc path_insts {path_end} {
    set insts {}
    foreach point [get_property $path_end points] {
        if {[regexp {^(.*)/[^/]+$} [get_full_name [get_property $point pin]] -> inst_name]} {
            lappend insts [eco_inst $inst_name]
        }
    }
    return [lsort -unique $insts]
}

eco_summary "before"

# SLEW
set swapped 0
foreach inst [eco_slew_drivers $slew_target] {
    incr swapped [swap_faster $inst]
}
puts "ECO: $swapped slew drivers swapped"

# SETUP
for {set round 1} {$round <= 4} {incr round} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $setup_target -sort_by_slack] {
        foreach inst [path_insts $path_end] {
            if {![info exists ::eco_swapped([$inst getName])]} {
                incr swapped [swap_faster $inst]
            }
        }
    }
    puts "ECO: setup round $round swapped $swapped cells"
    if {$swapped == 0} {
        break
    }
}

# HOLD
set undone 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack] {
    foreach inst [path_insts $path_end] {
        incr undone [swap_back $inst]
    }
}
puts "ECO: $undone swaps undone on paths that missed hold"
puts "ECO: [array size ::eco_swapped] cells swapped to a faster flavour in all"
eco_summary "after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# SWAP LIST
# The extraction rewrites every net's wire encoding, and a database written
# after it lost 26 M2 shapes on their way to the GDS (sign-off's lvs check,
# gds/wires). So this session writes only the swaps, as instance and master
# names, and flow/lib/vt_eco_apply.tcl makes them on the unextracted database.
set handle [open $::env(RESULTS_DIR)/6_eco_swaps.txt w]
foreach name [lsort [array names ::eco_swapped]] {
    puts $handle [list $name [[[[ord::get_db_block] findInst $name] getMaster] getName]]
}
close $handle
