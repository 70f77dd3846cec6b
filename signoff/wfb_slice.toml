include = "signoff/wfb_slice.limits.toml"
design = "designs/wfb_slice.json"

[files]
synth = "build/flow/wfb_slice/1_2_yosys.v"
odb = "build/flow/wfb_slice/6_final.odb"
gds = "build/flow/wfb_slice/6_final.gds"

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
