source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib top_scan.tcl]

# SCAN RESTITCH
# Eight clk chains, each through one eighth of the clk flops from west to
# east in 2 um columns, and the reg_clk chain by the same order.
set domains [flops_by_clock [scan_flops]]
stitch_scan_chains_from [chains_by_location [dict get $domains clk] 8 2.0] scan_in scan_out 32
stitch_scan_chains_from [chains_by_location [dict get $domains reg_clk] 1 2.0] scan_in scan_out 40
puts "Scan: chains stitched by location"

# CLOCK GATES BESIDE THEIR REGISTERS
# The placer pulls a clock gate toward its enable logic, while its gated
# subtree is built from the gate's location. A gate away from its registers
# lengthens the whole subtree, and such subtrees held the earliest and latest
# leaves of the seventh strip after balancing (its fill gates' split leaves).
# Each gate moves to the median of its registers' clock pins, and detailed
# placement legalizes it there.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && ![[[$iterm getInst] getMaster] isBlock]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        continue
    }
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    incr moved
}
puts "Clock gates: $moved moved to the median of their registers"
