source [file join [file dirname [info script]] .. lib clock_tree.tcl]

# CLOCK TREE PLAN
# clk enters on the north edge above the top region. The tree builder gets
# only the top's own registers and clock gates. The three SRAMs and the four slices leave the tree during its
# build. After it, each SRAM gets a buffer of its own fed from the tree
# near its clock pin, and each slice gets a repeated trunk along the north
# band from the clock port. The top's tree is then delayed at its root, or
# the trunks at their start, until the top's registers and the slices'
# registers have the same mean latency. reg_clk reaches only top registers
# and gets a plain tree.
#
# Clock wires are estimated with M3's resistance and capacitance. On the
# routed fourth strip, built with M5's, the estimate read the top's register
# clock arrivals with a mean error of 33.8 ps and a correlation of 0.28
# against the routed extraction (the routed clock nets climb from M1 pins
# through vias to M4 and above); with M3's figures on the same database the
# mean error was 9.4 ps and the correlation 0.64.
set_wire_rc -clock -layer M3

# Port buffers and repair buffers that the resizer made HB delay cells become
# plain buffers here, and the delay cells serve hold repair only.
source [file join [file dirname [info script]] delay_cells.tcl]
swap_delay_buffers
set ::wfb_ram_clocks [detach_clock_pins {fakeram_256x64 fakeram7_64x256} clk]
set ::wfb_slice_clocks [detach_clock_pins wfb_slice clk]
puts "Clock: [llength $::wfb_ram_clocks] SRAM and [llength $::wfb_slice_clocks] slice clock pins held out of the tree"
