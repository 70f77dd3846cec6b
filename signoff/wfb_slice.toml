include = "signoff/wfb_slice.limits.toml"
design = "designs/wfb_slice.json"

[files]
synth = "build/flow/wfb_slice/1_synth.v"
odb = "build/flow/wfb_slice/6_final.odb"
gds = "build/flow/wfb_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfb_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfb_slice.shift.sdc"]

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
# The workload run prints the bounds of its saturated and power-virus phases.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/parity_low_unchecked.patch"
fails = "bench:run/test=parity,seed=6"
