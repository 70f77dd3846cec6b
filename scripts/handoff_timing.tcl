# Run as: openroad -exit scripts/handoff_timing.tcl, from the project's root,
# once for each corner, with the settings of scripts/handoff.mk.

source [file join [file dirname [info script]] handoff_setup.tcl]

# One corner a session, because with several loaded every view gets the slow
# corner's clock-to-output.
set corner [setting HANDOFF_CORNER]
read_libraries [list $corner]
read_level_db
read_parasitics [list $corner]

# CONSTRAINTS
# The functional SDC without set_driving_cell, which the timing model would
# otherwise count into every arc. With the tree built, the clocks are
# propagated and every arc holds the level's own insertion delay. The
# parasitics are read again after the SDC, because a reduced net model that
# the arrival query has built does not see the output loads set later.
set ::clock_tree_built 1
quietly "reading [setting HANDOFF_SDC]" {
    read_sdc [input [setting HANDOFF_SDC]]
}
set_propagated_clock [all_clocks]
read_parasitics [list $corner]

set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${level}_$corner $views/${level}_$corner.lib
