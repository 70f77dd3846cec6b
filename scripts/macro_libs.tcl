#!/usr/bin/env tclsh

# Sign-off adds the specification's per-macro power to the Liberty figure, so
# every internal_power group is dropped and the kit's clock-pin energy is not
# counted a second time. Everything else is copied unchanged.
proc strip_internal_power {text} {
    set kept {}
    set depth 0
    set skipping 0
    set removed 0
    foreach line [split $text "\n"] {
        if {!$skipping && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
            set skipping 1
            set depth 0
            incr removed
        }
        if {$skipping} {
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            if {$depth <= 0} {
                set skipping 0
            }
            continue
        }
        lappend kept $line
    }
    if {$skipping} {
        error "unbalanced internal_power group"
    }
    return [list [join $kept "\n"] $removed]
}

proc brace_balance {text} {
    expr {[regexp -all {\{} $text] - [regexp -all {\}} $text]}
}

if {[llength $argv] < 2} {
    puts stderr "usage: macro_libs.tcl OUT_DIR LIB..."
    exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir

foreach source [lrange $argv 1 end] {
    set handle [open $source r]
    set text [read $handle]
    close $handle

    lassign [strip_internal_power $text] stripped removed
    if {$removed == 0} {
        puts stderr "$source: no internal_power group found"
        exit 1
    }
    if {[string first internal_power $stripped] >= 0 || [brace_balance $stripped] != 0} {
        puts stderr "$source: internal_power left behind or braces unbalanced"
        exit 1
    }

    set target [file join $out_dir [file tail $source]]
    set handle [open $target.tmp w]
    puts -nonewline $handle $stripped
    close $handle
    file rename -force $target.tmp $target
    puts "$target: $removed internal_power groups removed"
}
