proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Spans, in dbu across the track direction, that supply wires take on a layer.
proc supply_spans {layer_name} {
    set block [ord::get_db_block]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
                    lappend spans [list [$box xMin] [$box xMax]]
                } else {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return [lsort -unique $spans]
}

# Pin slots on one layer between from_um and to_um: every step-th routing
# track, less those within a track pitch of a supply wire.
proc layer_slots {layer_name from_um to_um step} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set clearance [$layer getPitch]
    set spans [supply_spans $layer_name]
    set slots {}
    set count 0
    foreach track [lsort -integer -unique $tracks] {
        if {$track < [dbu $from_um] || $track > [dbu $to_um]} {
            continue
        }
        if {[incr count] % $step != 0} {
            continue
        }
        set free 1
        foreach span $spans {
            if {$track > [lindex $span 0] - $clearance && $track < [lindex $span 1] + $clearance} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots [list $track $layer_name]
        }
    }
    return $slots
}

# Slots of several layers, merged in order along the edge.
proc edge_slots {layers from_um to_um step} {
    set slots {}
    foreach layer $layers {
        lappend slots {*}[layer_slots $layer $from_um $to_um $step]
    }
    return [lsort -integer -index 0 $slots]
}

# count slots spread evenly over the list.
proc spread_slots {slots count} {
    set available [llength $slots]
    if {$available < $count} {
        error "$count pins need $available slots or more"
    }
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $slots [expr {int(($index + 0.5) * $available / $count)}]]
    }
    return $chosen
}

# Puts one pin on a die edge (north, south, east or west) at a slot.
proc place_edge_pin {name edge slot} {
    set die [[ord::get_db_block] getDieArea]
    lassign $slot track layer
    switch $edge {
        north { set location [list [microns $track] [microns [$die yMax]]] }
        south { set location [list [microns $track] [microns [$die yMin]]] }
        east  { set location [list [microns [$die xMax]] [microns $track]] }
        west  { set location [list [microns [$die xMin]] [microns $track]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

proc place_edge_pins {names edge slots} {
    foreach name $names slot [spread_slots $slots [llength $names]] {
        place_edge_pin $name $edge $slot
    }
}

proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
