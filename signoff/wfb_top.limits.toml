kind = "block"
kit = "asap7"
cells = 30000                  # twice the estimate of 15,000 placed cells

[limits]
ir_drop_pct = 1.9              # the top's share of 2.4% (3% at 1.25 times the virus power)

[timing]
max_delay_ns = 1.0             # register port crossings and asynchronous resets

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["prod_*", "cons_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["lsu_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["launch_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.6
macro_mw.fakeram7_64x256 = 2.4

[[goal]]
figure = "bench_ring_records_per_kcycle"   # FIGURE ring_records_per_kcycle: record writes plus reads per 1000 cycles, steady state
min = 1000

[[goal]]
figure = "bench_read_latency_cycles"       # FIGURE read_latency_cycles: worst uncontended request-to-response latency
max = 8

[[goal]]
figure = "die_area_um2"                    # strip outline: four slices at their 52% outline, the top region at 52%, four channels and the end margins, 98.82 um tall
max = 88000
