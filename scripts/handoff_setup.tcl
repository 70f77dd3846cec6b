# Sourced by the hand-off scripts in openroad, from the project's root.

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc input {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        fail "$file is missing or empty"
    }
    return $file
}

set level [setting HANDOFF_LEVEL]
set views [setting HANDOFF_DIR]
if {$level ni {wfb_slice wfb_top}} {
    fail "HANDOFF_LEVEL $level is neither wfb_slice nor wfb_top"
}

proc read_level_db {} {
    global level
    set database [input [setting HANDOFF_DB]]
    read_db $database
    set name [[ord::get_db_block] getName]
    if {$name ne $level} {
        fail "$database holds $name, not $level"
    }
}

# LIBRARIES
# The kit's cells in all three threshold flavours and the flow's copies of the
# SRAM views, which have a typical view only. The top reads the slice's own
# view of each corner from the hand-off.
proc read_libraries {corners} {
    global level views
    set kit [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
    set macros [dict get {wfb_slice fakeram7_256x34 wfb_top {fakeram_256x64 fakeram7_64x256}} $level]
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS fast FF} $corner]
        set files {}
        foreach flavour {LVT RVT SLVT} {
            lappend files \
                $kit/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
                $kit/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                $kit/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
                $kit/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
                $kit/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
        }
        foreach macro $macros {
            lappend files [setting HANDOFF_KIT_LIBS]/$macro.lib
        }
        if {$level eq "wfb_top"} {
            lappend files $views/wfb_slice_$corner.lib
        }
        foreach file $files {
            read_liberty -corner $corner [input $file]
        }
    }
}

# The messages of a constraint or parasitics read; an error or a warning in
# them ends the session.
proc quietly {what script} {
    sta::redirect_string_begin
    set code [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$code} {
        fail "$what: $result"
    }
    if {[regexp -line {^(\[WARNING|\[ERROR|Warning|Error).*$} $text found]} {
        fail "$what: $found"
    }
}

proc read_parasitics {corners} {
    global level views
    foreach corner $corners {
        set spef [input $views/${level}_$corner.spef]
        quietly "reading $spef" {
            read_spef -corner $corner $spef
        }
    }
}
