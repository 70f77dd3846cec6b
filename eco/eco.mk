# Included by the top-level Makefile after flow/flow.mk, from the project's root.

# SLICE DROP ECO
# Runs on a copy of the closed slice in build/eco/wfb_slice, with the drop
# map and parasitics of the slice's sign-off run, which must have been made
# on that same database. ECO_LAST_STEP=straps stops after the straps and
# vias, before any cell moves, and writes ir_eco_straps.odb for a drop run,
# in which the nets that gave way to the straps are left unrouted.
ECO_SLICE_DIR ?= $(PROJECT_ROOT)/build/eco/wfb_slice
ECO_SLICE_START ?= build/flow/wfb_slice/6_final.odb
ECO_SLICE_SIGNOFF ?= build/signoff/wfb_slice
ECO_HOT_MV ?= 1.3
ECO_STRAPS_PER_GAP ?= 2
ECO_MOVE_UM ?= 5.4
ECO_LAST_STEP ?= route
ECO_SLICE_ORFS = $(subst $(SLICE_DIR),$(ECO_SLICE_DIR),$(SLICE_ORFS))

.PHONY: eco-slice
eco-slice:
	@expected=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	  $(ECO_SLICE_SIGNOFF)/report.json $(ECO_SLICE_START)) || exit 1; \
	if [ "$$expected" != "$$(sha256sum $(ECO_SLICE_START) | cut -d' ' -f1)" ]; then \
	  echo "FAIL: $(ECO_SLICE_SIGNOFF) was not run on $(ECO_SLICE_START)"; exit 1; \
	fi
	mkdir -p $(ECO_SLICE_DIR)
	cp $(ECO_SLICE_START) $(ECO_SLICE_DIR)/start.odb
	for name in start 5_route 6_1_fill; do cp $(ECO_SLICE_START:.odb=.sdc) $(ECO_SLICE_DIR)/$$name.sdc; done
	IR_ECO_MAP=$(abspath $(ECO_SLICE_SIGNOFF))/ir IR_ECO_SPEF=$(abspath $(ECO_SLICE_SIGNOFF))/parasitics \
	IR_ECO_HOT_MV=$(ECO_HOT_MV) IR_ECO_STRAPS_PER_GAP=$(ECO_STRAPS_PER_GAP) IR_ECO_MOVE_UM=$(ECO_MOVE_UM) \
	IR_ECO_LAST_STEP=$(ECO_LAST_STEP) IR_ECO_LOG=$(ECO_SLICE_DIR)/logs/6_ir_eco.log \
	  $(ECO_SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/slice_ir.tcl RUN_LOG_NAME_STEM=6_ir_eco
	if [ $(ECO_LAST_STEP) = route ]; then \
	  $(ECO_SLICE_ORFS) do-6_final.sdc do-6_report do-gds; \
	fi
