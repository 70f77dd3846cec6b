source [file join [file dirname [info script]] .. lib clock_tree.tcl]

# CLOCK TREE PLAN
# One tree for clk. The 5,500 scan flops sit in the north band and in the
# three store channels, and the five clock gates each drive a lane group or
# the staging FIFO. The tree is estimated on M5, where the clock is routed,
# instead of the platform's average of 51 ohm/um, so that insertion delay
# and slew are not overbuilt. The eight lane stores leave the tree during
# its build and are hung on the nearest leaf buffer afterwards, so that a
# store is clocked with the registers that feed it and not on a separate
# early branch that would need hold buffers on every input.
set_wire_rc -clock -layer M5
set ::wfb_store_clocks [detach_clock_pins fakeram7_256x34 clk]
puts "Clock: [llength $::wfb_store_clocks] store clock pins held out of the tree"
