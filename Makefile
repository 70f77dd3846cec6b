# Yerupaja-WFB build, checks and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
include flow/top.mk
include model/model.mk
include tests/netlist/netlist.mk
include scripts/own_checks.mk
include scripts/handoff.mk
include eco/eco.mk

SIGNOFF := signoff run

.PHONY: ci bench-slice bench-top early-slice early-top signoff
ci:
	bash scripts/run_ci.sh

# Both levels to GDS, the sign-off command on each, then the own checks
signoff:
	bash scripts/run_signoff.sh

# FUNCTION
bench-slice:
	$(SIGNOFF) signoff/wfb_slice.toml --only lock,design,bench,coverage,mutants
bench-top:
	$(SIGNOFF) signoff/wfb_top.toml --only lock,design,bench,coverage,mutants

# CONSTRAINTS BEFORE ROUTING
early-slice: slice-place
	$(SIGNOFF) signoff/wfb_slice.toml --early build/flow/wfb_slice/3_place.odb
early-top: top-synth
	$(SIGNOFF) signoff/wfb_top.toml --early build/flow/wfb_top/1_2_yosys.v
