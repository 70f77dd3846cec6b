# Included by the top-level Makefile, from the project's root.

FLOW_HOME ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath .)
FLOW_BUILD := $(PROJECT_ROOT)/build/flow
KIT_BUILD := $(PROJECT_ROOT)/build/kit
# Threads of the top's runs and of the slice's. Results repeat exactly only at
# a fixed count, so the count is part of every stage's key. The slice runs at
# 8 so that it can run beside a top run on this machine's 15 cores.
FLOW_THREADS ?= 12
SLICE_THREADS ?= 8
comma := ,

# KIT COPIES
KIT_MACROS := fakeram7_256x34 fakeram_256x64 fakeram7_64x256
KIT_LIBS := $(KIT_MACROS:%=$(KIT_BUILD)/lib/%.lib)

.PHONY: kit-libs
kit-libs: $(KIT_LIBS)

$(KIT_LIBS) &: scripts/macro_libs.tcl
	tclsh scripts/macro_libs.tcl $(KIT_BUILD)/lib $(KIT_MACROS:%=$(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib)

# SLICE SOURCES
SLICE_DESIGN := designs/wfb_slice.json
SLICE_RTL := $(abspath $(if $(wildcard $(SLICE_DESIGN)),\
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN)),\
  $(wildcard rtl/*.sv)))

SLICE_DIR := $(FLOW_BUILD)/wfb_slice
SLICE_CONFIG := $(PROJECT_ROOT)/flow/wfb_slice/config.mk

# The platform assigns DONT_USE_CELLS with '=', so the list goes on the command
# line. DFFHQx4 has no scan twin. The platform's *xp* pattern would also bar
# the HB delay cells, which hold repair needs on the scan paths and at the
# lane store inputs, so the other *xp* families are listed by initial.
SLICE_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

SLICE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  SLICE_RTL="$(SLICE_RTL)" \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  WORK_HOME=$(SLICE_DIR) \
  RESULTS_DIR=$(SLICE_DIR) \
  LOG_DIR=$(SLICE_DIR)/logs \
  REPORTS_DIR=$(SLICE_DIR)/reports \
  OBJECTS_DIR=$(SLICE_DIR)/objects \
  NUM_CORES=$(SLICE_THREADS)

# STAGE KEYS
# A stage runs again only when the hash of its inputs changes: the previous
# stage's key, its own files, its own sections of the configuration and the
# settings named on the command line. The checkout's own path is no input, so
# a stage built in another checkout of the same files is kept.
# $(1) configuration, $(2) sections
config_section = awk -v sections="$(2)" -f flow/lib/config_section.awk $(1)

# $(1) stage, $(2) previous key, $(3) files, $(4) result, $(5) command,
# $(6) sections of the slice's configuration
define run_stage
	@mkdir -p $(SLICE_DIR)
	@key=$$( { cat $(2) /dev/null; cat $(3); $(call config_section,$(SLICE_CONFIG),$(6)); echo '$(SLICE_ORFS)'; } | sed 's|$(PROJECT_ROOT)|.|g' | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(SLICE_DIR)/$(1).key ] && [ -f $(4) ] && [ "$$(cat $(SLICE_DIR)/$(1).key)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, keeping $(4)"; \
	else \
	  rm -f $(SLICE_DIR)/$(1).key; \
	  start=$$(date +%s); \
	  $(5) && echo $$key > $(SLICE_DIR)/$(1).key && \
	  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(SLICE_DIR)/$(1).time; \
	fi
endef

SLICE_SYNTH_INPUTS := $(SLICE_RTL) $(KIT_BUILD)/lib/fakeram7_256x34.lib \
  constraints/wfb_slice.func.sdc flow/lib/config_section.awk
SLICE_FLOORPLAN_INPUTS := flow/lib/scan.tcl flow/lib/pins.tcl \
  $(addprefix flow/wfb_slice/,floorplan.tcl pdn.tcl pins.tcl)
SLICE_PLACE_INPUTS := flow/lib/scan.tcl flow/wfb_slice/place.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-check slice-image \
  slice-cts slice-grt slice-route slice-final slice-gds slice-image-routed
slice-synth: kit-libs
	$(call run_stage,1_synth,,$(SLICE_SYNTH_INPUTS),$(SLICE_DIR)/1_synth.odb,\
	  $(SLICE_ORFS) do-yosys-canonicalize do-yosys do-1_synth,HEADER$(comma)SYNTHESIS$(comma)TIMING VIEWS)

slice-floorplan: slice-synth
	$(call run_stage,2_floorplan,$(SLICE_DIR)/1_synth.key,$(SLICE_FLOORPLAN_INPUTS),$(SLICE_DIR)/2_floorplan.odb,\
	  $(SLICE_ORFS) do-floorplan,FLOORPLAN)

slice-place: slice-floorplan
	$(call run_stage,3_place,$(SLICE_DIR)/2_floorplan.key,$(SLICE_PLACE_INPUTS),$(SLICE_DIR)/3_place.odb,\
	  $(SLICE_ORFS) do-place,PLACEMENT)

SLICE_CTS_INPUTS := flow/lib/clock_tree.tcl flow/lib/clock_balance.tcl flow/wfb_slice/clock.tcl flow/wfb_slice/clock_repair.tcl
SLICE_GRT_INPUTS := flow/wfb_slice/route.tcl

slice-cts: slice-place
	$(call run_stage,4_cts,$(SLICE_DIR)/3_place.key,$(SLICE_CTS_INPUTS),$(SLICE_DIR)/4_cts.odb,\
	  $(SLICE_ORFS) do-cts,CLOCK TREE)

slice-grt: slice-cts
	$(call run_stage,5_1_grt,$(SLICE_DIR)/4_cts.key,$(SLICE_GRT_INPUTS),$(SLICE_DIR)/5_1_grt.odb,\
	  $(SLICE_ORFS) do-5_1_grt,ROUTING)

slice-route: slice-grt
	$(call run_stage,5_route,$(SLICE_DIR)/5_1_grt.key,/dev/null,$(SLICE_DIR)/5_route.odb,\
	  $(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINISHING
# Fill, the threshold-swap ECO (chosen on extracted parasitics, made on the
# filled database), the routed slew ECO (chosen the same way, then placed
# and routed on the filled database) and the final report. The slew ECO's
# second session stops when the router finds a pin without an access point,
# and lists that pin for the next session, which runs at most twice more.
SLICE_ROUTE_ECO = $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/wfb_slice/route_eco.tcl
SLICE_ROUTE_ECO_APPLY = $(SLICE_ROUTE_ECO) ROUTE_ECO_STEP=apply RUN_LOG_NAME_STEM=6_route_eco_apply
SLICE_ROUTE_ECO_AGAIN = grep -q 'run the step again' $(SLICE_DIR)/logs/6_route_eco_apply.log

slice-final: slice-route
	$(call run_stage,6_final,$(SLICE_DIR)/5_route.key,flow/lib/vt_eco.tcl flow/lib/vt_eco_apply.tcl flow/wfb_slice/route_eco.tcl,$(SLICE_DIR)/6_final.odb,\
	  $(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/vt_eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/lib/vt_eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply && \
	  $(SLICE_ROUTE_ECO) ROUTE_ECO_STEP=choose RUN_LOG_NAME_STEM=6_route_eco_choose && \
	  { $(SLICE_ROUTE_ECO_APPLY) || { $(SLICE_ROUTE_ECO_AGAIN) && $(SLICE_ROUTE_ECO_APPLY); } || \
	    { $(SLICE_ROUTE_ECO_AGAIN) && $(SLICE_ROUTE_ECO_APPLY); }; } && \
	  $(SLICE_ORFS) do-6_final.sdc do-6_report elapsed)

slice-gds: slice-final
	$(call run_stage,6_gds,$(SLICE_DIR)/6_final.key,/dev/null,$(SLICE_DIR)/6_final.gds,\
	  $(SLICE_ORFS) do-gds)

# PLACED REVIEW
slice-report: slice-place
	$(call run_stage,3_report,$(SLICE_DIR)/3_place.key,flow/wfb_slice/report_place.tcl,$(SLICE_DIR)/reports/3_place_timing.rpt,\
	  $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/wfb_slice/report_place.tcl RUN_LOG_NAME_STEM=3_report)

slice-check: slice-place
	CHECK_DB=$(SLICE_DIR)/3_place.odb CHECK_CONFIG=$(SLICE_CONFIG) \
	  openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/check_floorplan.tcl

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
slice-image: slice-place
	$(call run_stage,3_image,$(SLICE_DIR)/3_place.key,flow/lib/layout_image.py,$(FLOW_BUILD)/wfb_slice_placed.png,\
	  echo 'read_db $(SLICE_DIR)/3_place.odb; write_def $(SLICE_DIR)/3_place.def; exit' | openroad -no_splash && \
	  LAYOUT_DEF=$(SLICE_DIR)/3_place.def LAYOUT_PNG=$(FLOW_BUILD)/wfb_slice_placed.png \
	  LAYOUT_LEFS="$(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x34.lef)" \
	  klayout -b -r flow/lib/layout_image.py)

# The routed slice: outlines and the signal layers.
slice-image-routed: slice-final
	$(call run_stage,6_image,$(SLICE_DIR)/6_final.key,flow/lib/layout_image.py,$(FLOW_BUILD)/wfb_slice_routed.png,\
	  LAYOUT_DEF=$(SLICE_DIR)/6_final.def LAYOUT_PNG=$(FLOW_BUILD)/wfb_slice_routed.png \
	  LAYOUT_SHOWN="OUTLINE M2 M3 M4 M5 M6" \
	  LAYOUT_LEFS="$(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x34.lef)" \
	  klayout -b -r flow/lib/layout_image.py)
