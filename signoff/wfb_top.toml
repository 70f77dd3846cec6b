include = "signoff/wfb_top.limits.toml"
design = "designs/wfb_top.json"
patience = 4

[files]
synth = "build/flow/wfb_top/1_synth.v"
odb = "build/flow/wfb_top/6_final.odb"
gds = "build/flow/wfb_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wfb_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfb_top.shift.sdc"]

# Run-time Liberty copies without internal power, so that power.macro_mw is each macro's whole figure
[[macro]]
name = "fakeram7_256x34"
lib = "build/kit/lib/fakeram7_256x34.lib"

[[macro]]
name = "fakeram_256x64"
lib = "build/kit/lib/fakeram_256x64.lib"

[[macro]]
name = "fakeram7_64x256"
lib = "build/kit/lib/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.sv"]

# POWER
# The workload run prints the bounds of its saturated and power-virus phases.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# PLANTED FAULTS
[[fault]]
patch = "tests/faults/staging_bit_stuck.patch"
fails = "bench:run/test=bist,seed=4"

[[fault]]
patch = "tests/faults/parity_low_unchecked.patch"
fails = "bench:run/test=parity,seed=6"
