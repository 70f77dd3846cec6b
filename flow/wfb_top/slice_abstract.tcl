# Runs in the flow's environment of wfb_slice, once for each corner.
# ABSTRACT_CORNER (slow, typical or fast), ABSTRACT_DB, ABSTRACT_SDC and
# ABSTRACT_DIR come from flow/top.mk.

set corner $::env(ABSTRACT_CORNER)
set libs [dict get {
    slow    {WC_NLDM_LIB_FILES ADDITIONAL_LIBS}
    typical {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}
    fast    {BC_NLDM_LIB_FILES ADDITIONAL_LIBS}
} $corner]

# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output.
define_corners $corner
foreach variable $libs {
    foreach lib $::env($variable) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(ABSTRACT_DB)

# The SDC is the slice's own without set_driving_cell, which the timing model
# would otherwise count into every arc. With the routed slice the clocks are
# propagated through its tree, so every arc holds the slice's own insertion
# delay. The placed slice only gives the ports for synthesis.
if {$::env(ABSTRACT_SPEF) ne ""} {
    set ::clock_tree_built 1
    read_sdc $::env(ABSTRACT_SDC)
    read_spef $::env(ABSTRACT_SPEF)

    # INSERTION DELAY
    # The top's clock script balances its own registers against the slice's
    # registers with this figure, the mean latency from the clk pin.
    set insertion [mean_clock_arrival clk]
    set handle [open $::env(ABSTRACT_DIR)/wfb_slice_$corner.insertion w]
    puts $handle [format %.1f $insertion]
    close $handle
    puts [format "Slice insertion delay at %s: %.1f ps" $corner $insertion]
} else {
    read_sdc $::env(ABSTRACT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# INPUT SLEW
# The slow and typical views time every input but the clock with the 80 ps
# edge that the top holds these pins to (the limit below), so that their
# setup includes the slower first stage inside the slice. The fast view
# keeps ideal edges, the worst case for hold.
if {$corner ne "fast"} {
    set inputs {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq "input" && [get_name $port] ni {clk VDD VSS}} {
            lappend inputs $port
        }
    }
    set_input_transition 80 $inputs
}

set_clock_latency -source 0 [all_clocks]
file mkdir $::env(ABSTRACT_DIR)
set view $::env(ABSTRACT_DIR)/wfb_slice_$corner.lib
write_timing_model -scene $corner -library_name wfb_slice_$corner $view

# PIN SLEW LIMIT
# Every input but the clock and supplies gets an 80 ps limit, so that the
# top's repair holds the drive of these pins to the edge that the views
# assume. The slice's own constraints drive them from a BUFx4 (their comment
# gives the reason), which reaches 80 ps at about 20 fF.
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set limited 0
set pin ""
set output {}
foreach line $lines {
    lappend output $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        continue
    }
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    if {[regexp {^\s*direction : (\w+);} $line -> direction]} {
        if {$direction eq "input" && $pin ni {"" clk VDD VSS}} {
            lappend output "      max_transition : 80;"
            incr limited
        }
        set pin ""
    }
}
if {$limited < 1000} {
    error "only $limited slice input pins found in $view"
}
set handle [open $view w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "Slice view $corner: $limited input pins limited to 80 ps"

# The whole of every layer that the slice uses is an obstruction, so the top
# crosses a slice on M7 only.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/wfb_slice.lef
}
