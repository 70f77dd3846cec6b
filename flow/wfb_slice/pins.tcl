source [file join [file dirname [info script]] .. lib pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set middle [expr {($core_left + $core_right) / 2}]

# NORTH EDGE
# Command, status and response pins sit at the inner (east) end, nearest the
# top region. The clock enters in the middle.
set control {cons_ready rst_n cmd_accept}
lappend control {*}[bus_bits cmd_accept_mask 8] {*}[bus_bits cmd_inject 4] {*}[bus_bits cmd_op 3]
lappend control {*}[bus_bits cmd_addr 8] cmd_bist_data {*}[bus_bits cmd_read_mask 8] cmd_read_bad
lappend control {*}[bus_bits stat_lane_error 8] stat_error_valid {*}[bus_bits stat_bist_fail 8]
set control_left [expr {$core_right - 14.0}]
place_edge_pins $control north [layer_slots M5 $control_left [expr {$core_right - 0.5}] 4]

place_edge_pin clk north [lindex [layer_slots M5 [expr {$middle - 0.3}] [expr {$middle + 0.3}] 1] 0]

# Lane data in lane order, west to east, each lane's 32 bits of producer and
# consumer data interleaved and its error bit last.
set lane_left [expr {$core_left + 0.5}]
set lane_pitch [expr {($control_left - 1.0 - $lane_left) / 8}]
for {set lane 0} {$lane < 8} {incr lane} {
    set names {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set index [expr {32 * $lane + $bit}]
        lappend names "prod_data\[$index\]" "cons_data\[$index\]"
    }
    lappend names "cons_error\[$lane\]"
    set from [expr {$lane_left + $lane * $lane_pitch}]
    set to [expr {$from + $lane_pitch - 0.2}]
    set slots {}
    foreach slot [layer_slots M5 $from $to 1] {
        if {abs([microns [lindex $slot 0]] - $middle) > 0.4} {
            lappend slots $slot
        }
    }
    place_edge_pins $names north $slots
}

# EAST AND WEST EDGES
# Bit i of spine_fill (east) and feed_fill_out (west) share a track, as do
# spine_spill and feed_spill_in, so the nets between neighbouring slices cross
# the channel straight. Each feedthrough input sits next to its own output's
# track.
set slots [spread_slots [edge_slots {M4 M6} [expr {$core_bottom + 0.3}] [expr {$core_top - 0.3}] 2] [expr {4 * 272}]]
for {set bit 0} {$bit < 272} {incr bit} {
    lassign [lrange $slots [expr {4 * $bit}] [expr {4 * $bit + 3}]] fill feed_fill spill feed_spill
    place_edge_pin "spine_fill\[$bit\]" east $fill
    place_edge_pin "feed_fill_out\[$bit\]" west $fill
    place_edge_pin "feed_fill_in\[$bit\]" east $feed_fill
    place_edge_pin "spine_spill\[$bit\]" east $spill
    place_edge_pin "feed_spill_in\[$bit\]" west $spill
    place_edge_pin "feed_spill_out\[$bit\]" east $feed_spill
}

# SOUTH EDGE
# Scan pins leave through the mouths of the store pin channels, two chains to
# a channel.
set stores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x34"} {
        lappend stores $inst
    }
}
set stores [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $stores]
for {set pair 0} {$pair < 4} {incr pair} {
    set from [expr {[microns [[[lindex $stores [expr {2 * $pair}]] getBBox] xMax]] + 2.0}]
    set to [expr {[microns [[[lindex $stores [expr {2 * $pair + 1}]] getBBox] xMin]] - 2.0}]
    set names {}
    foreach chain [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    if {$pair == 1} {
        lappend names scan_en
    }
    if {$pair == 2} {
        lappend names test_mode
    }
    place_edge_pins $names south [layer_slots M5 $from $to 4]
}
