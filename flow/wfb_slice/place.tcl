source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]

set block [ord::get_db_block]

# SCAN RESTITCH
# Eight chains, each through one eighth of the flops from west to east, in
# 2 um columns, so that no shift path crosses the slice.
stitch_scan_chains [chains_by_location [scan_flops] 8 2.0] scan_in scan_out
puts "Scan: chains stitched by location"

# SPINE FEEDTHROUGH
# The feedthrough is a bare wire from port to port in the netlist, which the
# port buffering passes over. Each bit gets a buffer beside its input pin and
# one beside its output pin, so both ports see a cell and the 134 um between
# them can be repeated.
proc pin_location {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc near_core {location} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $location x y
    list [expr {min(max($x, [$core xMin]), [$core xMax] - 1000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 270)}]
}

proc buffer_feedthrough {block input_name output_name} {
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set input [$block findBTerm $input_name]
    set output [$block findBTerm $output_name]
    set net [$input getNet]
    if {$net eq "NULL" || [$output getNet] ne $net || [llength [$net getITerms]] > 0} {
        return 0
    }
    set stem [regsub -all {\W} $input_name _]
    set middle [odb::dbNet_create $block "${stem}_through"]
    set far [odb::dbNet_create $block "${stem}_out"]
    $output disconnect
    $output connect $far

    set entry [odb::dbInst_create $block $master "${stem}_entry"]
    [$entry findITerm A] connect $net
    [$entry findITerm Y] connect $middle
    $entry setLocation {*}[near_core [pin_location $input]]
    $entry setPlacementStatus PLACED

    set exit [odb::dbInst_create $block $master "${stem}_exit"]
    [$exit findITerm A] connect $middle
    [$exit findITerm Y] connect $far
    $exit setLocation {*}[near_core [pin_location $output]]
    $exit setPlacementStatus PLACED
    return 1
}

set buffered 0
for {set bit 0} {$bit < 272} {incr bit} {
    incr buffered [buffer_feedthrough $block "feed_fill_in\[$bit\]" "feed_fill_out\[$bit\]"]
    incr buffered [buffer_feedthrough $block "feed_spill_in\[$bit\]" "feed_spill_out\[$bit\]"]
}
puts "Feedthrough: $buffered bits buffered"
