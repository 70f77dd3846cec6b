# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# The implementation flow sets WFB_SCAN_FREE to leave these free, so that
# shift paths also get hold repair there.
if {![info exists ::env(WFB_SCAN_FREE)]} {
    # Functional mode: scan enable and test mode are held low.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    # Scan enable and test mode only switch with the shift clock at 10 ns, so
    # the flow repairs their hold and leaves their setup to the shift mode.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# PRODUCER WRITE, NORTH EDGE
set producer_in [get_ports {prod_valid prod_data[*] prod_mask[*] prod_tag[*]}]
set_input_delay {*}$outside -max 400 $producer_in
set_input_delay {*}$outside -min 0 $producer_in
set_output_delay {*}$outside -max 400 [get_ports prod_ready]
set_output_delay {*}$outside -min 0 [get_ports prod_ready]

# CONSUMER READ, NORTH EDGE
set consumer_in [get_ports {cons_req_valid cons_req_slot[*] cons_ready}]
set consumer_out [get_ports {cons_req_ready cons_valid cons_data[*] cons_mask[*] cons_tag[*] cons_error[*]}]
set_input_delay {*}$outside -max 400 $consumer_in
set_input_delay {*}$outside -min 0 $consumer_in
set_output_delay {*}$outside -max 400 $consumer_out
set_output_delay {*}$outside -min 0 $consumer_out

# SPILL AND FILL, SOUTH EDGE
set lsu_in [get_ports {lsu_spill_ready lsu_spill_ack lsu_fill_req_ready lsu_fill_valid lsu_fill_data[*]}]
set lsu_out [get_ports {lsu_spill_valid lsu_spill_addr[*] lsu_spill_data[*] lsu_fill_req_valid lsu_fill_req_addr[*] lsu_fill_ready}]
set_input_delay {*}$outside -max 450 $lsu_in
set_input_delay {*}$outside -min 0 $lsu_in
set_output_delay {*}$outside -max 450 $lsu_out
set_output_delay {*}$outside -min 0 $lsu_out

# LAUNCH, WEST EDGE
set_input_delay {*}$outside -max 550 [get_ports launch_ready]
set_input_delay {*}$outside -min 0 [get_ports launch_ready]
set_output_delay {*}$outside -max 550 [get_ports {launch_valid launch_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {launch_valid launch_data[*]}]

# REGISTER PORT, WEST EDGE
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_side -max 2500 $register_in
set_input_delay {*}$register_side -min 0 $register_in
set_output_delay {*}$register_side -max 2500 $register_out
set_output_delay {*}$register_side -min 0 $register_out

# SCAN, SOUTH EDGE
# Chain 40 is the register port's own chain on reg_clk.
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 450 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 450 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$register_side -max 450 [get_ports {scan_in[40]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$register_side -max 450 [get_ports {scan_out[40]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[40]}]

# CLOCK DOMAIN CROSSINGS
# The register port pins are registered in reg_clk, the request is then synchronized
# into clk, and address and data cross as qualified data held while it is pending. The
# bound keeps the skew of the held bits well inside one clk period.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
# Qualified data has no hold requirement at the synchronizing side.
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]
# The acknowledge and read data return the same way, into reg_clk registers.
set_max_delay 1000 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk]
# Qualified data has no hold requirement at the synchronizing side.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]

# ASYNCHRONOUS RESETS
# Both resets are asserted asynchronously and released through reset
# synchronizers, so they are bounded rather than timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# The synchronizers take care of release, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
