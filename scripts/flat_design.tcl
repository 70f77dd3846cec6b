# Sourced by flat_timing.tcl and clock_skew.tcl in sta, from the project's root.
# FLAT_CORNER (SS or FF) and FLAT_MODE (func or shift) choose the session.

suppress_msg 1212

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc stop {message} {
    puts "FAIL: $message"
    exit 1
}

# The report text of a script; an error in it ends the session.
proc captured {script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$code} {
        puts -nonewline $text
        stop $result
    }
    return $text
}

set design [setting FLAT_DESIGN wfb_top]
set corner [setting FLAT_CORNER ""]
set mode [setting FLAT_MODE ""]
set kit_lib [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
if {$corner ni {SS FF} || $mode ni {func shift} || $design ni {wfb_top wfb_slice}} {
    stop "session '$design $mode $corner' is not one of wfb_top or wfb_slice, func or shift, SS or FF"
}
puts "SESSION $design $mode $corner"

# NETLISTS AND PARASITICS
# Sign-off's netlist and extraction of a level are read when they are at least
# as new as the flow's final database, and the flow's own otherwise. Each pair
# comes from one export, so that the names agree.
proc level_views {level} {
    global corner
    set key [string toupper [string map {wfb_ ""} $level]]
    set database build/flow/$level/6_final.odb
    set netlist build/signoff/$level/layout/final.v
    set parasitics build/signoff/$level/parasitics/$corner.spef
    set source "sign-off extraction"
    if {![file exists $netlist] || ![file exists $parasitics]} {
        set reason "no sign-off extraction"
    } elseif {[file exists $database] && [file mtime $parasitics] < [file mtime $database]} {
        set reason "sign-off extraction older than $database"
    } else {
        set reason ""
    }
    if {$reason ne ""} {
        set netlist build/flow/$level/6_final.v
        set parasitics build/flow/$level/6_final.spef
        set source "flow extraction, $reason"
    }
    if {[info exists ::env(FLAT_${key}_NETLIST)] || [info exists ::env(FLAT_${key}_SPEF)]} {
        set netlist [setting FLAT_${key}_NETLIST $netlist]
        set parasitics [setting FLAT_${key}_SPEF $parasitics]
        set source "given"
    }
    foreach file [list $netlist $parasitics] {
        if {![file readable $file]} {
            stop "$level: $file is missing"
        }
    }
    set handle [open $parasitics r]
    set head [read $handle 4000]
    close $handle
    if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider] || $divider ne "/"} {
        stop "$parasitics has no '/' divider, which the hierarchical netlist needs"
    }
    puts "INPUT $level netlist $netlist"
    puts "INPUT $level parasitics $parasitics ($source)"
    return [list $netlist $parasitics]
}

# LIBRARIES
# The sequential files come from build/checks/lib, where the clock gates'
# falling arc has lost its 'when'. Held open by test_mode in shift, the
# gate would otherwise pass no rising edge and leave its registers untimed.
foreach flavour {RVT LVT SLVT} {
    foreach file [list \
        $kit_lib/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        $kit_lib/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        $kit_lib/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
        $kit_lib/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        build/checks/lib/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib] {
        if {![file readable $file]} {
            stop "Liberty file $file is missing"
        }
        read_liberty $file
    }
}

# The SRAMs have a typical view only, derated by the SDC.
foreach name {fakeram7_256x34 fakeram_256x64 fakeram7_64x256} {
    if {![file readable build/kit/lib/$name.lib]} {
        stop "Liberty file build/kit/lib/$name.lib is missing"
    }
    read_liberty build/kit/lib/$name.lib
}

# LINK
set slice_views [level_views wfb_slice]
set parasitic_files [list [list [lindex $slice_views 1] ""]]
read_verilog [lindex $slice_views 0]
if {$design eq "wfb_top"} {
    set top_views [level_views wfb_top]
    read_verilog [lindex $top_views 0]
    set parasitic_files [list [list [lindex $top_views 1] ""]]
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        lappend parasitic_files [list [lindex $slice_views 1] $slice]
    }
}
set link_log [captured { link_design $design }]
puts -nonewline $link_log
if {[regexp -line {^(Warning|Error).*} $link_log found]} {
    stop "link: $found"
}
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical==0" *]
set unbound 0
foreach cell $leaves {
    if {[get_property $cell liberty_cell] in {"" NULL}} {
        incr unbound
    }
}
if {[llength $leaves] == 0 || $unbound > 0} {
    stop "$unbound of [llength $leaves] leaf instances have no Liberty cell"
}
if {$design eq "wfb_top"} {
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        set cell [get_cells -quiet $slice]
        if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
            stop "$slice is not the slice's own netlist"
        }
    }
}
puts "LINKED $design: [llength $leaves] leaf instances"

# PARASITICS
# A copy of the slice's SPEF is read under each instance. The files are read
# again after the SDC, because a reduced net model that an arrival query has
# built does not see later loads.
proc read_parasitics {} {
    global parasitic_files
    foreach entry $parasitic_files {
        lassign $entry file path
        if {$path eq ""} {
            set spef_log [captured { read_spef $file }]
        } else {
            set spef_log [captured { read_spef -path $path $file }]
        }
        set warnings [regexp -all -line -inline {^(?:Warning|Error).*} $spef_log]
        if {[llength $warnings] > 0} {
            puts [join [lrange $warnings 0 9] "\n"]
            stop "[llength $warnings] messages reading $file[expr {$path eq "" ? "" : " under $path"}]"
        }
    }
}
read_parasitics

# CONSTRAINTS
# As sign-off times a level: the committed SDC with the tree built, clocks
# propagated and on-chip variation. WFB_SCAN_FREE belongs to the flow alone.
unset -nocomplain ::env(WFB_SCAN_FREE)
set ::clock_tree_built 1
set sdc [file join constraints $design.$mode.sdc]
if {![file readable $sdc]} {
    stop "$sdc is missing"
}
set sdc_log [captured { source $sdc }]
puts -nonewline $sdc_log
if {[regexp -line {^(Warning|Error).*} $sdc_log found]} {
    stop "$sdc: $found"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_parasitics

# Every driver of a loaded net must have parasitics. The timer also reports
# drivers without loads (tie cells, the tree's dummy loads), which are skipped.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "unparsed parasitic annotation report: $annotation"
}
set missing {}
foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop "unannotated driver $name is not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        continue
    }
    set net_report [captured { report_net [get_full_name $net] }]
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
        stop "unparsed net report for $name"
    }
    if {$loads > 0} {
        lappend missing $name
    }
}
puts "PARASITICS $unannotated unannotated drivers, [llength $missing] of them loaded, $partial partially annotated"
if {[llength $missing] > 0 || $partial > 0} {
    puts [join [lrange $missing 0 9] "\n"]
    stop "[llength $missing] loaded drivers without parasitics and $partial partially annotated"
}
