source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib top_scan.tcl]

# SCAN RESTITCH
# Eight clk chains, each through one eighth of the clk flops from west to
# east in 2 um columns, and the reg_clk chain by the same order.
set domains [flops_by_clock [scan_flops]]
stitch_scan_chains_from [chains_by_location [dict get $domains clk] 8 2.0] scan_in scan_out 32
stitch_scan_chains_from [chains_by_location [dict get $domains reg_clk] 1 2.0] scan_in scan_out 40
puts "Scan: chains stitched by location"
