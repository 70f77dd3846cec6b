# DELAY CELLS AT THE TOP
# Sourced by the top's clock and routing scripts, which run inside flow
# hooks, so shared state lives in ::.
#
# The resizer takes the HB delay cells for plain buffers. On the fourth strip
# it made 3,049 of the top's port buffers HB3xp67 and 66 HB1xp67, which take
# 77 ps and more at SS on the path to lsu_fill_data[91]; the four worst slew pins
# at sign-off were HB1xp67 port buffers driving their port's wire (0.84 ns,
# 43.2 fF). Hold repair placed two HB4xp67 on lsu_fill_data[91]'s 40 um
# input wire, the first driving 30.8 fF (0.73 ns of slew, 360 and 410 ps of
# delay), and no repair of slew followed it, so that input missed setup by
# 423.5 ps. Here the delay cells serve hold repair only: every other HB cell
# becomes the buffer of the same width and threshold flavour, the resizer
# may not use them otherwise, and slew and capacitance are repaired again
# after each hold repair.

set ::wfb_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[llength $::wfb_delay_cells] == 0} {
    error "no HB delay cells in the libraries"
}
set_dont_use $::wfb_delay_cells

# HB1xp67 has no buffer of its width and becomes a BUFx2, one site wider, so
# a detailed placement must follow.
proc swap_delay_buffers {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^HB([1-4])xp67_ASAP7_75t_(\w+)$} $name -> size flavour]
            || [string match hold* [$inst getName]]} {
            continue
        }
        set buffer [dict get {1 BUFx2 2 BUFx2 3 BUFx3 4 BUFx4} $size]
        set master [$db findMaster ${buffer}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "no ${buffer}_ASAP7_75t_$flavour for [$inst getName]"
        }
        $inst swapMaster $master
        incr swapped
    }
    puts "Delay cells: $swapped HB cells outside hold repair made plain buffers"
    return $swapped
}

# DELAY CELLS BESIDE THEIR LOADS
# Hold repair puts its delay cells at the driver's end of the net. On an
# input port that is ahead of the port's buffer: on the seventh strip the
# port lsu_fill_data[408] drove 42 fF of wire to an HB4 away from its pin and
# missed setup by 45.5 ps. Each new delay cell is moved onto the centre of
# the pins it drives, so that the net's own driver drives the long wire and
# the delay cell only the short one to the capturing register. Two passes
# bring a chain of delay cells together at its register. Legalization
# follows in the caller.
proc delay_cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

proc move_delay_cells_to_loads {before} {
    set block [ord::get_db_block]
    set moved {}
    for {set pass 0} {$pass < 2} {incr pass} {
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]
                || ![string match HB*xp67_ASAP7_75t_* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    set box [[$iterm getInst] getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {[llength $xs] == 0} {
                continue
            }
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setPlacementStatus PLACED
            dict set moved [$inst getName] 1
        }
    }
    puts "Delay cells: [dict size $moved] new delay cells moved beside their loads"
}

# Hold repair with the delay cells, then slew and capacitance repair without
# them, then hold repair again for what that undid. repair is the flow's
# timing repair procedure, design its slew repair procedure.
proc repair_hold_with_delay_cells {repair design args} {
    set before [delay_cell_names]
    unset_dont_use $::wfb_delay_cells
    $repair -hold {*}$args
    set_dont_use $::wfb_delay_cells
    move_delay_cells_to_loads $before
    $design
    set before [delay_cell_names]
    unset_dont_use $::wfb_delay_cells
    $repair -hold {*}$args
    set_dont_use $::wfb_delay_cells
    move_delay_cells_to_loads $before
}
