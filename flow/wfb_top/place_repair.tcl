source [file join [file dirname [info script]] margins.tcl]
# FUNCTIONAL TIMING REPAIR
# The flow's constraints leave scan enable free, which would time the shift
# paths at the core clock. Repair here sees the functional mode only, with
# scan enable and test mode held low, and the cells it changes are legalized
# again.
unset -nocomplain ::env(WFB_SCAN_FREE)
read_sdc $::env(WFB_TOP_SDC)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
legalize_top
check_placement
estimate_parasitics -placement
