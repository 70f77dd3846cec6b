source [file join [file dirname [info script]] .. lib pins.tcl]
source [file join [file dirname [info script]] layer_rc.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Columns every 25 um along the strip, VDD and VSS alternating, centred on
# the die. Each column has a bump in both rows, 25 um above and below the
# centre line, and one M9 strap of its own net under both.
set bump_pitch 25.0
set bump_rows [list [expr {$die_height / 2 - 25.0}] [expr {$die_height / 2 + 25.0}]]
set columns [expr {int($die_width / $bump_pitch)}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]

# CORE GRID
# M1 and M2 rails with M5 and M6 straps, where the slices leave room, on M5
# every 2.7 um as in the slice. M7 straps cover the whole die and pick up the
# slices' M6 straps. M8 spreads each bump's current along the strip into M7.
# M8 carries nothing else, so its straps stand every 5.4 um: with all clock
# gates open, doubling them took the worst drop of the seventh strip from
# 14.8 to 13.1 mV in the flow's own analysis of sign-off's setup.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7

# Under each pad, four M9 straps of 1.6 um at a 4.0 um pitch carry the bump's
# current into the strip, since M9 is thin and the deck allows M9 at most
# 2 um wide (M9.W.5; one strap of 8 um broke it). At pitches of 2.6 to 3.6 um
# the grid generator made no M8 vias for every second strap and so dropped it
# as floating. A strap's offset is its centre line. The drop analysis is fed
# at each bump's footprint, on points 2.5 um apart along each strap under the
# 15 um pad.
set m9_width 1.6
set m9_pitch 4.0
set m9_straps 4
set pad 15.0
set step 2.5
set sources {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
    set net [expr {$column % 2 == 0 ? "VDD" : "VSS"}]
    set centre [expr {$first_column + $column * $bump_pitch}]
    for {set strap 0} {$strap < $m9_straps} {incr strap} {
        set x [expr {$centre + ($strap - ($m9_straps - 1) / 2.0) * $m9_pitch}]
        add_pdn_stripe -grid core -layer M9 -nets $net -width $m9_width -pitch [expr {2 * $die_width}] \
            -offset $x -number_of_straps 1
        foreach row $bump_rows {
            for {set dy [expr {-$pad / 2}]} {$dy <= $pad / 2} {set dy [expr {$dy + $step}]} {
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $x [expr {$row + $dy}]]
            }
        }
    }
}
set handle [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
    puts $handle "sources.$net = \[[join [dict get $sources $net] {, }]\]"
}
close $handle
puts [format "Bumps: %d columns from x %.2f um, rows at y %.2f and %.2f um, %d VDD and %d VSS feed points" \
    $columns $first_column {*}$bump_rows [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

# Vias between M6 and M7, and between M8 and M9, are spread to the deck's
# cut spacing, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# Their supply pins are their M6 straps, joined from the M7 straps above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells wfb_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# The SRAMs' supply pins are M4 bars over their whole area, which the M5
# straps above them pick up.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_64x256} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid rams -layers {M4 M5}
