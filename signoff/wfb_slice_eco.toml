include = "signoff/wfb_slice.limits.toml"
design = "designs/wfb_slice.json"

# The drop ECO's database, made by make eco-slice on a copy of the closed slice
[files]
synth = "build/flow/wfb_slice/1_2_yosys.v"
odb = "build/eco/wfb_slice/6_final.odb"
gds = "build/eco/wfb_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfb_slice.shift.sdc"]

# PORT BUDGETS
# Derived from the top's budgets and the north-band crossing in the plan's "Port budgets". The
# shift mode keeps the functional budgets against its 10 ns clock, as the slice's shift SDC does.
[[timing.port]]
name = ["prod_data*", "cons_data*", "cons_error*", "spine_spill*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["cmd_*", "rst_n", "cons_ready", "stat_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# Fill: the top's 250 ps, the feedthrough's 190, the channel's 20 and the
# outer slice's 510; the top reaches every fill input 50 ps or more after the
# registers' mean clock arrival.
[[timing.port]]
name = ["spine_fill*"]
modes = ["func", "shift"]
input_ns = [0.050, 0.460]

[[timing.port]]
name = ["feed_fill_in*"]
modes = ["func", "shift"]
input_ns = [0.050, 0.250]

[[timing.port]]
name = ["feed_fill_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.530]

# The spill side gives the feedthrough 200 ps and the top's capture 200.
[[timing.port]]
name = ["feed_spill_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["feed_spill_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Lane stores: run-time Liberty without internal power, so that power.macro_mw is the whole figure
[[macro]]
name = "fakeram7_256x34"
lib = "build/kit/lib/fakeram7_256x34.lib"

# The bench runs the slice inside the top, which holds these two
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# POWER
# The power-virus run prints the bounds of its window.
[power]
workload = "test=virus,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# PLANTED FAULTS
[[fault]]
patch = "tests/cases/faults/parity_low_unchecked.patch"
fails = "bench:run/test=parity,seed=6"

# SCAN
# The flow swaps flops for scan flops and stitches the chains after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis and placement"

# FROZEN
# The ECO adds straps and vias over the hot spots, moves the clock buffers
# and dummy loads listed under except out of their clusters, and repairs and
# routes again only what those edits touch. The list is the moves that make
# eco-slice chose on the seventh slice build, with ? for each bracket. The
# slice routes up to M6, so nothing may appear above it.
[frozen]
start = "build/eco/wfb_slice/start.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["M7", "M8", "M9"]
except = ["clkbuf_1_0_0_clk_regs", "clkbuf_2_2__f_u_return.g_entry?6?.entry_clk", "clkload81",
          "clkbuf_2_2__f_u_return.g_entry?1?.entry_clk", "clkload199", "clkbuf_2_0__f_u_return.g_entry?6?.entry_clk",
          "clkbuf_2_1__f_u_return.g_entry?5?.entry_clk", "clkload106", "clkbuf_2_1__f_u_return.g_entry?4?.entry_clk",
          "clkbuf_2_0__f_u_return.g_entry?3?.entry_clk", "clkbuf_2_2__f_u_read.g_store?3?.store_clk", "clkload262",
          "clkbuf_2_2_0_u_fifo.g_entry?7?.entry_clk", "clkload298", "clkbuf_2_3_0_u_fifo.g_entry?7?.entry_clk",
          "clkload299", "clkbuf_2_3_0_u_fifo.g_entry?6?.entry_clk", "clkload331",
          "clkbuf_2_3_0_u_fifo.g_entry?4?.entry_clk", "clkload408", "clkbuf_2_1_0_u_fifo.g_entry?7?.entry_clk",
          "clkbuf_2_0_0_u_fifo.g_entry?1?.entry_clk", "clkload518", "clkbuf_2_0_0_u_fifo.g_entry?6?.entry_clk",
          "clkload329", "clkbuf_2_0_0_u_fifo.g_entry?5?.entry_clk", "clkload365",
          "clkbuf_2_1_0_u_fifo.g_entry?4?.entry_clk"]
reason = "the hot spots of the virus drop map are cleared as an ECO on the closed slice, with M5 straps and vias over them, the clock buffers of their clusters moved toward their sinks and a routed repair round"

# GOALS
# The hot spots cleared: every pin at most 0.2% of the supply (1.4 mV), a
# level that only the clock buffer clusters reached in the closed slice's
# virus map (the plan, "Hot spots and the drop ECO").
[[goal]]
figure = "ir_drop_pct"
max = 0.2
