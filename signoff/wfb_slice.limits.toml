kind = "block"
kit = "asap7"
cells = 44000                  # twice the estimate of 22,000 placed cells

[limits]
ir_drop_pct = 0.5              # the slice's share of 2.4% (3% at 1.25 times the virus power)

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 1.0

[[goal]]
figure = "die_area_um2"                    # outline at 52% utilization (macros, logic and taps over the core) of the frozen RTL's routed slice: 7,240 um2 placed, core 84.24 um tall
max = 14300
