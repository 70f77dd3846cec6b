# Run as: openroad -exit scripts/handoff_sdc.tcl, from the project's root,
# once for each level and mode, with the settings of scripts/handoff.mk.

source [file join [file dirname [info script]] handoff_setup.tcl]

set mode [setting HANDOFF_MODE]
set corners [setting HANDOFF_CORNERS]
read_libraries $corners
read_level_db
read_parasitics $corners

# CONSTRAINTS
# Read as sign-off times the level, with the tree built and the routed
# parasitics, so that every port budget names the register nearest the mean
# clock arrival. WFB_SCAN_FREE belongs to the implementation flow alone.
unset -nocomplain ::env(WFB_SCAN_FREE)
set ::clock_tree_built 1
set constraints [input constraints/$level.$mode.sdc]
quietly "reading $constraints" {
    read_sdc $constraints
}
write_sdc -no_timestamp -digits 3 $views/$level.$mode.sdc
