# GLOBAL ROUTING
# M7 carries the strip's long wires above the slices, so it keeps more of
# its tracks than the crowded lower layers around the top region.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10

# REPAIR AFTER GLOBAL ROUTING
# As in the slice, the slew margin applies up to the clock tree stage: with
# it, the slice's global-route repair stopped in the incremental router
# (GRT-0183), so repair here keeps to the Liberty limits.
unset -nocomplain ::env(SLEW_MARGIN)

# CONSTRAINTS ON GLOBAL-ROUTE PARASITICS
# Port delays count from the register nearest the mean clock arrival, which
# the constraints pick when they are read. The tree stage's SDC names the pin
# picked on placement parasitics; on global routing's parasitics that pin sat
# 85 ps after the mean (664 against 579 ps), so repair saw every input 85 ps
# late and every output 85 ps early. Repair here reads the constraints again
# once the global-route parasitics are in, so that the pin is picked afresh.
#
# Setup is repaired first, then hold with the delay cells, with slew repair
# after them (delay_cells.tcl).
source [file join [file dirname [info script]] delay_cells.tcl]
rename repair_timing_helper wfb_flow_repair_timing_helper
rename repair_design_helper wfb_flow_repair_design_helper
proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(WFB_TOP_SDC)
    puts [format "Constraints read again: clk registers' mean arrival %.1f ps" [mean_clock_arrival clk slow]]
    wfb_flow_repair_timing_helper -setup {*}$args
    # Hold repair runs on placement estimates inside one incremental route.
    # On global-route parasitics the resizer reroutes after every delay cell,
    # and on the fifth strip it inserted about 470 cells in ten minutes and
    # then no more in the next forty, with the router's maze search on every
    # update (RepairHold::makeHoldDelay, updateDirtyRoutes); the stage was
    # stopped there. The hold paths are short, so the estimate serves; what
    # it leaves shows in the final report and at sign-off.
    global_route -start_incremental
    estimate_parasitics -placement
    repair_hold_with_delay_cells wfb_flow_repair_timing_helper wfb_flow_repair_design_helper {*}$args
    detailed_placement
    global_route -end_incremental
    reestimate_global_route
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}

# CLOCK BALANCE ON GLOBAL-ROUTE PARASITICS
# The flow's first repair after global routing starts with the clock: the
# top's leaves are balanced again to their register-weighted median on the
# global route's parasitics, in three rounds, and the slices' trunks then to
# the top's registers' mean (clock_balance.tcl). Each round's changes are
# routed incrementally before the next is measured.
#
# Edits made outside the resizer leave their nets marked as having stale
# parasitics, which an estimate from global routing does not clear and the
# resizer's next repair stops on (EST-0104, inconsistent parasitics state;
# seen on the first try of this script). A placement estimate clears the
# marks, so each re-estimate here runs one first.
proc reestimate_global_route {} {
    estimate_parasitics -placement
    estimate_parasitics -global_routing
}
source [file join [file dirname [info script]] .. lib clock_tree.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
proc repair_design_helper {} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    set pad_master BUFx4_ASAP7_75t_L
    set ::clock_tree_built 1
    read_sdc $::env(WFB_TOP_SDC)
    estimate_parasitics -global_routing
    lassign [clock_spread $root] count lowest mean highest
    puts [format "Clock: on global-route parasitics, %d registers %.1f to %.1f ps, mean %.1f ps" \
        $count $lowest $highest $mean]
    report_clock_leaves $root 5
    set step [chain_pad_step]
    set target [median_leaf_mean $root]
    for {set round 1} {$round <= 3} {incr round} {
        global_route -start_incremental
        lassign [rebalance_leaves $root $target $step $pad_master] added removed
        detailed_placement
        global_route -end_incremental
        reestimate_global_route
        lassign [clock_spread $root] count lowest mean highest
        puts [format "Clock: rebalancing round %d to %.1f ps in steps of %.1f ps added %d and removed %d pads; %d registers %.1f to %.1f ps, mean %.1f ps" \
            $round $target $step $added $removed $count $lowest $highest $mean]
    }
    report_clock_leaves $root 5

    set handle [open $::env(SLICE_ABSTRACT)/wfb_slice_slow.insertion]
    set insertion [string trim [read $handle]]
    close $handle
    global_route -start_incremental
    align_slice_trunks [mean_clock_arrival clk slow] $insertion $step $pad_master
    detailed_placement
    global_route -end_incremental
    reestimate_global_route
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "wfb_slice"} {
            puts [format "Clock: %s registers at %.1f ps after the trunks, top registers' mean %.1f ps" [$inst getName] \
                [expr {[iterm_arrival [$inst findITerm clk]] + $insertion}] [mean_clock_arrival clk slow]]
        }
    }
    read_sdc $::env(WFB_TOP_SDC)
    reestimate_global_route
    wfb_flow_repair_design_helper
}
