# SOUTH MARGINS UNDER THE INNER SLICES
# The 3 um under u_slice1 and u_slice2 is for the buffers of those slices'
# scan ports. Soft blockages keep the global placer out (floorplan.tcl), but
# the resizer's later buffers are legalized to the nearest free site, and
# beside a slice's inner corner that was the margin: the tenth strip had
# 57 and 58 long-wire buffers there, whose nets crossed the corner's tiles
# that the slice's obstruction fills. Hard blockages instead stopped the
# detailed placer on the scan ports' own buffers (eleventh strip).
#
# legalize_top moves every cell under an inner slice that is not a tie and
# has no net to a port or to a pin on that slice's south edge into the spine
# column beside the slice's inner edge, at the mean height of the pins its
# nets reach, and then runs detailed placement, which legalizes it there.
proc clear_inner_margins {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved 0
    foreach name {u_slice1 u_slice2} {
        set slice [$block findInst $name]
        set box [$slice getBBox]
        # The inner edge faces the top region: east for u_slice1, west for
        # u_slice2.
        set inner_east [expr {$name eq "u_slice1"}]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isFixed] || [string match TIE* [$master getName]]} {
                continue
            }
            set cell [$inst getBBox]
            set cx [expr {([$cell xMin] + [$cell xMax]) / 2}]
            if {[$cell yMax] > [$box yMin] || $cx <= [$box xMin] || $cx >= [$box xMax]} {
                continue
            }
            set kept 0
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[llength [$net getBTerms]] > 0} {
                    set kept 1
                    break
                }
                foreach other [$net getITerms] {
                    set owner [$other getInst]
                    if {$owner eq $inst} {
                        continue
                    }
                    if {[[$owner getMaster] isBlock]} {
                        lassign [$other getAvgXY] found px py
                        if {$owner eq $slice && $found && $py - [$box yMin] < $units} {
                            set kept 1
                            break
                        }
                        lappend ys $py
                    } else {
                        set other_box [$owner getBBox]
                        lappend ys [expr {([$other_box yMin] + [$other_box yMax]) / 2}]
                    }
                }
                if {$kept} {
                    break
                }
            }
            if {$kept} {
                continue
            }
            set y [expr {[llength $ys] ? [tcl::mathop::+ {*}$ys] / [llength $ys] : [$box yMin]}]
            set y [expr {max([$box yMin] + $units / 2, min($y, [$box yMax] - $units))}]
            set x [expr {$inner_east ? [$box xMax] + 4 * $units
                                     : [$box xMin] - 4 * $units - [$master getWidth]}]
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "Margins: $moved cells moved from under the inner slices to their spine columns"
}

proc legalize_top {args} {
    clear_inner_margins
    detailed_placement {*}$args
}
