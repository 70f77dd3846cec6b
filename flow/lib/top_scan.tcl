# Scan procedures for a level with more than one clock and with
# synchronizers. They build on scan.tcl.

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# As swap_scan_flops, but flops whose names match one of the patterns stay
# as they are.
proc swap_scan_flops_except {scan_enable patterns} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $block $scan_enable]
    set swapped {}
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set name [$inst getName]
        set kept 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set kept 1
            }
        }
        if {$kept} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan flop for [[$inst getMaster] getName]"
        }
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        lappend swapped $flop
    }
    return $swapped
}

# The clock port that reaches a flop, through clock gates and buffers.
proc flop_clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "no clock port reaches [$flop getName]"
}

# Flops grouped by clock port, as a dict.
proc flops_by_clock {flops} {
    set domains {}
    foreach flop $flops {
        dict lappend domains [flop_clock_port $flop] $flop
    }
    return $domains
}

# As stitch_scan_chains, with the first chain on port index first.
proc stitch_scan_chains_from {chains in_port out_port first} {
    set block [ord::get_db_block]
    set index $first
    foreach chain $chains {
        set previous [chain_head_net $block "$in_port\[$index\]"]
        foreach flop $chain {
            set input [$flop findITerm SI]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $previous
            set previous [flop_output_net $block $flop]
        }
        connect_chain_tail $block "$out_port\[$index\]" $previous
        incr index
    }
}
