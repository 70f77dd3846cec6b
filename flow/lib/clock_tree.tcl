# Procedures shared by both levels' clock scripts. Sourced from flow hooks,
# which run inside a procedure, so shared state lives in ::.

# MACRO CLOCK PINS
# Takes the clock pin of every instance of the given masters off its net and
# returns {instance pin net} triples, so that the tree builder sees only
# registers and gates.
proc detach_clock_pins {masters pin_name} {
    set block [ord::get_db_block]
    set detached {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
            continue
        }
        set iterm [$inst findITerm $pin_name]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin_name has no net"
        }
        lappend detached [list [$inst getName] $pin_name [$net getName]]
        $iterm disconnect
    }
    return $detached
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[$iterm getBBox] ne ""} {
        set box [$iterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers of the built tree below a net, through buffers only: clock gates
# start a tree of their own, which a macro on the free clock must not join.
proc tree_buffers {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} {
                continue
            }
            lappend buffers $inst
            lappend pending [$output getNet]
        }
    }
    return $buffers
}

# Flops and scan flops of the kit name their clock pin CLK, and so do the
# clock gates, which are left out.
proc drives_registers {buffer} {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            return 1
        }
    }
    return 0
}

# Gives each detached macro clock pin a buffer of its own beside the pin,
# fed from the tree that grew from its old net, the given number of levels
# above the nearest leaf buffer. The macro is then clocked with or slightly
# ahead of the registers around it, so its inputs need little hold repair,
# and the tree's nets keep their load.
proc buffer_from_leaves {detached master_name levels} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set attached 0
    foreach record $detached {
        lassign $record inst_name pin_name net_name
        set net [$block findNet $net_name]
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [iterm_location $iterm] x y
        set best ""
        set best_distance 0
        foreach buffer [tree_buffers $net] {
            if {![drives_registers $buffer]} {
                continue
            }
            lassign [$buffer getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $buffer
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no leaf buffer below $net_name for $inst_name/$pin_name"
        }
        set tap [[$best findITerm A] getNet]
        for {set level 1} {$level < $levels} {incr level} {
            set driver [$tap getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set tap [[[$driver getInst] findITerm A] getNet]
        }
        set stem "clkbuf_macro_$attached"
        set buffer [odb::dbInst_create $block $master $stem]
        set output [odb::dbNet_create $block "${stem}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $tap
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        puts [format "Clock: %s/%s from %s beside it, fed from %s above leaf %s %.1f um away" $inst_name \
            $pin_name $stem [$tap getName] [$best getName] [expr {$best_distance / double($units)}]]
        incr attached
    }
    return $attached
}

# DELAY CHAINS
# Puts count buffers of the given master between a net's driver and the
# loads named (all loads when none are named), at the given location, and
# returns the net that now feeds those loads.
proc insert_chain {net count master_name location {stem chain} {loads {}}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {[llength $loads] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
    }
    set feed $net
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master "${stem}_$index"]
        set output [odb::dbNet_create $block "${stem}_${index}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        set feed $output
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    return $feed
}

# A repeated clock wire from a net to one pin, with buffers at most step um
# apart along an L from the start location to the pin, returned as the net
# that reaches the pin.
proc build_trunk {net iterm master_name start step stem} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    lassign $start x0 y0
    lassign [iterm_location $iterm] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / ($step * $units))))}]
    $iterm disconnect
    set feed $net
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {double($index) / $count}]
        set run [expr {$fraction * $length}]
        set horizontal [expr {abs($x1 - $x0)}]
        if {$run <= $horizontal} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $run}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($run - $horizontal)}]
        }
        set buffer [odb::dbInst_create $block $master "${stem}_$index"]
        set output [odb::dbNet_create $block "${stem}_${index}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $output
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set feed $output
    }
    $iterm connect $feed
    return $count
}

# Worst rise arrival at a pin, in the session's time unit.
proc pin_arrival {pin_name} {
    get_property [get_pins $pin_name] arrival_max_rise
}
