# Run as: openroad -exit scripts/handoff_views.tcl, from the project's root,
# with the settings of scripts/handoff.mk.

source [file join [file dirname [info script]] handoff_setup.tcl]

read_level_db
set block [ord::get_db_block]
set corners [setting HANDOFF_CORNERS]

# NETLIST
# Fill, taps and other cells without a logic pin are left out, as in the
# flow's final netlist. At the top the slices stay instances of wfb_slice,
# which the netlist does not define.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/$level.v

# ABSTRACT
# As the slice's own abstract, every layer that the top uses is one
# obstruction.
if {$level eq "wfb_top"} {
    write_abstract_lef -bloat_occupied_layers $views/wfb_top.lef
}

# PARASITICS
# The kit's rules hold one process corner, so every corner's file is the
# same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [input [setting FLOW_HOME]/platforms/asap7/rcx_patterns.rules]
set spef $views/${level}_[lindex $corners 0].spef
write_spef $spef
foreach corner [lrange $corners 1 end] {
    file copy -force $spef $views/${level}_$corner.spef
}

# INTERFACE
# The slice's outline and signal pin shapes as this database holds them: the
# slice's own die and ports, or the top's master of the slice. The manifest
# step compares the two lists.
set lines {}
if {$level eq "wfb_slice"} {
    set die [$block getDieArea]
    lappend lines "SIZE [$die dx] [$die dy]"
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend lines "PIN [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
} else {
    set master [[ord::get_db] findMaster wfb_slice]
    if {$master eq "NULL"} {
        fail "the top database has no wfb_slice master"
    }
    lappend lines "SIZE [$master getWidth] [$master getHeight]"
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend lines "PIN [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}
file mkdir $views/work
set handle [open $views/work/$level.interface w]
puts $handle [join [lsort $lines] "\n"]
close $handle
puts "Interface of wfb_slice in $level: [expr {[llength $lines] - 1}] pin shapes"
