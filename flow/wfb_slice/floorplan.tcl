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
set pair_pitch [expr {$core_width / 4}]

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
    set x [expr {$core_left + $pair * $pair_pitch + ($pair_pitch - $pair_width) / 2}]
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
