name,figure,value
wfb_slice,bench_cycles,4065
wfb_slice,bench_drained_records_per_kcycle,1000
wfb_slice,bench_power_from_ns,1127
wfb_slice,bench_power_to_ns,3127
wfb_slice,bench_read_latency_cycles,7
wfb_slice,bench_ring_records_per_kcycle,1000
wfb_slice,bench_virus_lsu_beats_per_kcycle,107
wfb_slice,bench_virus_reads_per_kcycle,355
wfb_slice,bench_virus_writes_per_kcycle,335
wfb_slice,cell_area_um2,4342.04
wfb_slice,core_area_um2,14010.8
wfb_slice,die_area_um2,14282.6
wfb_slice,excepted_endpoints,0
wfb_slice,exceptions,2
wfb_slice,hold_slack_ns,0.005494
wfb_slice,period_ns,1
wfb_slice,power_mw,36.2022
wfb_slice,setup_slack_ns,0.006061
wfb_slice,synth_cells,14786
wfb_slice,timed_endpoints,25156
wfb_slice,wire_length_um,361734
wfb_top,bench_cycles,4065
wfb_top,bench_drained_records_per_kcycle,1000
wfb_top,bench_power_from_ns,1127
wfb_top,bench_power_to_ns,3127
wfb_top,bench_read_latency_cycles,7
wfb_top,bench_ring_records_per_kcycle,1000
wfb_top,bench_virus_lsu_beats_per_kcycle,107
wfb_top,bench_virus_reads_per_kcycle,355
wfb_top,bench_virus_writes_per_kcycle,335
wfb_top,cell_area_um2,6045.83
wfb_top,core_area_um2,86421.1
wfb_top,die_area_um2,86896
wfb_top,excepted_endpoints,324
wfb_top,exceptions,14
wfb_top,hold_slack_ns,2e-05
wfb_top,max_delays_ns,1
wfb_top,period_ns,1
wfb_top,power_mw,185.746
wfb_top,setup_slack_ns,-0.357509
wfb_top,synth_cells,29334
wfb_top,timed_endpoints,33980
wfb_top,wire_length_um,752440
