# Placed timing as sign-off reads the functional mode: scan enable and test
# mode held low, slow corner for setup, fast corner for hold. The slices are
# timed by their abstracts' views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
unset -nocomplain ::env(WFB_SCAN_FREE)
read_sdc $::env(WFB_TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set out [open $report w]

proc capture {command} {
    set file [file tempfile name]
    close $file
    uplevel #0 [list sta::redirect_file_begin $name]
    catch {uplevel #0 $command} error
    uplevel #0 sta::redirect_file_end
    set handle [open $name r]
    set text [read $handle]
    close $handle
    file delete $name
    return $text
}

proc section {out title command} {
    puts $out "\n# $title"
    puts $out [uplevel 1 [list capture $command]]
}

set slice_pins [get_pins -of_objects [get_cells u_slice*]]

section $out "CHECK SETUP" {check_setup -verbose}
section $out "WORST SETUP SLACK" {report_worst_slack -max -digits 1}
section $out "WORST HOLD SLACK" {report_worst_slack -min -digits 1}
section $out "TNS" {report_tns -digits 1}
section $out "TOP REGISTER TO REGISTER, SLOW CORNER" {report_checks -path_delay max -corner slow -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 8 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
section $out "TOP TO SLICES, SLOW CORNER" {report_checks -path_delay max -corner slow -to [get_pins $slice_pins -filter "direction == input"] -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
section $out "SLICES TO TOP, SLOW CORNER" {report_checks -path_delay max -corner slow -through [get_pins $slice_pins -filter "direction == output"] -group_path_count 4 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
section $out "INPUTS, SLOW CORNER" {report_checks -path_delay max -corner slow -from [all_inputs] -group_path_count 6 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
section $out "OUTPUTS, SLOW CORNER" {report_checks -path_delay max -corner slow -to [all_outputs] -group_path_count 6 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1}
section $out "ENDPOINTS, SLOW CORNER" {report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -format end -digits 1}
section $out "HOLD ENDPOINTS, FAST CORNER" {report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end -digits 1}
section $out "DESIGN AREA" {report_design_area}
close $out
puts "Placed timing report: $report"
