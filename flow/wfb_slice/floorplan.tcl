source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib pins.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]

# SCAN FLOPS
# Chains are cut by name here and stitched again by location after global
# placement.
set flops [swap_scan_flops scan_en]
stitch_scan_chains [split_chains [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] 8] scan_in scan_out
puts "Scan: [llength $flops] flops swapped in, 8 chains"

# LANE STORES
# Every signal pin of the store is on its west side (M4), so the stores stand
# in facing pairs, the west one mirrored, around a shared pin channel that
# holds the store data registers and hold buffers.
set store_master [[ord::get_db] findMaster fakeram7_256x34]
set store_width [microns [$store_master getWidth]]
set store_height [microns [$store_master getHeight]]
set channel 14.0
set pair_width [expr {2 * $store_width + $channel}]

# Neighbouring pairs stand 6 um apart, back to back, which leaves 4 um of
# rows between their keep-outs for the feedthrough repeaters of the bits that
# cross the store row. The width left over goes to the two ends of the row.
# The inner (east) end gets three fifths of it, because the 1,088 inner-edge
# pins beside the east store must turn up to M5 and M6 there, where M4 is
# blocked by the store. With the pairs spread evenly, 2.5 um at each end,
# global routing kept 17 overflowing cells at the inner edge after 20
# iterations.
set pair_gap 6.0
set spare [expr {$core_width - 4 * $pair_width - 3 * $pair_gap}]
set west_end [expr {0.4 * $spare}]
set pair_pitch [expr {$pair_width + $pair_gap}]

set stores {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $store_master} {
        lappend stores [$inst getName]
    }
}
set stores [lsort -dictionary $stores]
if {[llength $stores] != 8} {
    error "expected 8 lane stores, found [llength $stores]"
}

set pair_left {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_left + $west_end + $pair * $pair_pitch}]
    lappend pair_left $x
    place_macro -macro_name [lindex $stores [expr {2 * $pair}]] \
        -location [list $x $core_bottom] -orientation MY
    place_macro -macro_name [lindex $stores [expr {2 * $pair + 1}]] \
        -location [list [expr {$x + $store_width + $channel}] $core_bottom] -orientation R0
}

# KEEP-OUTS
# A 1 um placement blockage rings each store. Between pairs and at the core
# edge the gaps are narrower than two keep-outs, so they close up.
set keepout 1.0
foreach name $stores {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - [dbu $keepout], [$core xMin])}] \
        [expr {max([$box yMin] - [dbu $keepout], [$core yMin])}] \
        [expr {min([$box xMax] + [dbu $keepout], [$core xMax])}] \
        [expr {min([$box yMax] + [dbu $keepout], [$core yMax])}]
}

# CHANNEL MOUTHS
# Global routing overflowed where the store pin channels open to the north
# and beside the east store at the inner end, where every wire leaves on M5
# and M6 over the stores. Soft blockages keep global placement out of the
# top 10 um of each channel and of the inner end beside the stores, so that
# only the cells that legalization and repair add stand there.
set store_top [expr {[[[$block findInst [lindex $stores 0]] getBBox] yMax] + [dbu $keepout]}]
set mouth [dbu 10.0]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [[$block findInst [lindex $stores [expr {2 * $pair}]]] getBBox]
    set east [[$block findInst [lindex $stores [expr {2 * $pair + 1}]]] getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$west xMax] + [dbu $keepout]}] [expr {$store_top - $mouth}] \
        [expr {[$east xMin] - [dbu $keepout]}] $store_top]
    $blockage setSoft
}
set blockage [odb::dbBlockage_create $block \
    [expr {[[[$block findInst [lindex $stores end]] getBBox] xMax] + [dbu $keepout]}] [$core yMin] \
    [$core xMax] $store_top]
$blockage setSoft
