# Included by the top-level Makefile, from the project's root.

SLICE_NETLIST ?= build/flow/wfb_slice/6_final.v
TOP_NETLIST ?= build/flow/wfb_top/6_final.v
NETSIM_BUILD ?= build/netsim
NETSIM_THREADS ?= 4

# Cell models come from the typical Liberty files of the three threshold
# voltages that the flow uses.
FLOW_HOME ?= /opt/orfs/flow
NETSIM_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

NETSIM_OPTIONS = --slice-netlist $(SLICE_NETLIST) \
  --top-netlist $(TOP_NETLIST) \
  --build $(NETSIM_BUILD) \
  --threads $(NETSIM_THREADS) \
  --liberty $(NETSIM_LIBERTY)

.PHONY: scan-sim-slice scan-sim-top xprop-sim scan-sim-selftest xprop-sim-selftest
scan-sim-slice:
	@python3 tests/netlist/netsim.py scan-slice $(NETSIM_OPTIONS)

scan-sim-top:
	@python3 tests/netlist/netsim.py scan-top $(NETSIM_OPTIONS)

xprop-sim:
	@python3 tests/netlist/netsim.py xprop $(NETSIM_OPTIONS)

# BAD INPUTS
scan-sim-selftest:
	@python3 tests/netlist/netsim.py scan-selftest $(NETSIM_OPTIONS)

xprop-sim-selftest:
	@python3 tests/netlist/netsim.py xprop-selftest $(NETSIM_OPTIONS)
