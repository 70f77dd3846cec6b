# Run as: openroad -no_splash -exit scripts/clock_estimates.tcl, from the
# project's root. Writes the slow-corner rising clock arrival (ps) of every
# register clock pin of a routed or globally routed wfb_top database, one
# "pin arrival" line each, under one parasitics source, so that the flow's
# estimates can be compared with the routed extraction
# (scripts/clock_estimates.py). A study aid for runs/top_clock.rst, not a
# check.
#
# ESTIMATE_DB        database (build/flow/wfb_top/6_final.odb)
# ESTIMATE_SOURCE    placement, global_route or spef
# ESTIMATE_CLOCK_RC  for placement: a layer (M3, M5) for set_wire_rc -clock
# ESTIMATE_SPEF      for spef: the extraction to read
# For global_route the global route is run again with the flow's settings.
# ESTIMATE_OUT       output file

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set source [setting ESTIMATE_SOURCE]
set out [setting ESTIMATE_OUT]
if {$source ni {placement global_route spef} || $out eq ""} {
    error "ESTIMATE_SOURCE must be placement, global_route or spef, and ESTIMATE_OUT set"
}
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]

# The kit's slow libraries, with the clock gates' copies from build/checks/lib
# (make flat-timing makes them), so that gated registers are clocked.
foreach file [glob $platform/lib/NLDM/*_SS_nldm_*.lib.gz] {
    if {![string match *SEQ* $file]} {
        read_liberty $file
    }
}
set gates [glob -nocomplain build/checks/lib/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib]
if {[llength $gates] != 3} {
    error "build/checks/lib has no clock gate copies; run make flat-timing first"
}
foreach file $gates {
    read_liberty $file
}
foreach file {build/kit/lib/fakeram_256x64.lib build/kit/lib/fakeram7_64x256.lib
    build/flow/wfb_slice_abstract/wfb_slice_slow.lib} {
    read_liberty $file
}
read_db [setting ESTIMATE_DB build/flow/wfb_top/6_final.odb]

# As in the flow: scan controls free, tree built, clocks propagated.
set ::env(WFB_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc constraints/wfb_top.func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

switch $source {
    placement {
        set_wire_rc -clock -layer [setting ESTIMATE_CLOCK_RC M5]
        estimate_parasitics -placement
    }
    global_route {
        # The flow's routing script, whose repair procedures are not used here.
        proc repair_timing_helper {args} {}
        proc repair_design_helper {args} {}
        source flow/wfb_top/route.tcl
        set_routing_layers -signal M2-M7 -clock M4-M7
        global_route -congestion_iterations 30
        estimate_parasitics -global_routing
    }
    spef {
        read_spef [setting ESTIMATE_SPEF build/flow/wfb_top/6_final.spef]
    }
}

set handle [open $out w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
        puts $handle "[get_full_name $pin] $arrival"
        incr count
    }
}
close $handle
if {$count == 0} {
    error "no register clock pin has an arrival"
}
puts "ESTIMATE $source: $count register clock pins written to $out"
