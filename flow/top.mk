# Included by the top-level Makefile after flow/flow.mk, from the project's root.

TOP_DESIGN := designs/wfb_top.json
TOP_RTL := $(abspath $(shell python3 flow/wfb_top/rtl_files.py $(TOP_DESIGN) $(SLICE_DESIGN)))

TOP_DIR := $(FLOW_BUILD)/wfb_top
TOP_CONFIG := $(PROJECT_ROOT)/flow/wfb_top/config.mk
SLICE_ABSTRACT := $(FLOW_BUILD)/wfb_slice_abstract

TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  TOP_RTL="$(TOP_RTL)" \
  SLICE_ABSTRACT=$(SLICE_ABSTRACT) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  WORK_HOME=$(TOP_DIR) \
  RESULTS_DIR=$(TOP_DIR) \
  LOG_DIR=$(TOP_DIR)/logs \
  REPORTS_DIR=$(TOP_DIR)/reports \
  OBJECTS_DIR=$(TOP_DIR)/objects \
  NUM_CORES=$(FLOW_THREADS)

# STAGE KEYS
# As for the slice: a stage runs again only when the hash of the previous
# key, its own files and the settings named on the command line changes.
# $(1) folder, $(2) stage, $(3) previous key, $(4) files, $(5) result,
# $(6) command
define run_top_stage
	@mkdir -p $(1)
	@key=$$( { cat $(3) /dev/null; cat $(4); echo '$(TOP_ORFS)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1)/$(2).key ] && [ -f $(5) ] && [ "$$(cat $(1)/$(2).key)" = "$$key" ]; then \
	  echo "$(2): inputs unchanged, keeping $(5)"; \
	else \
	  rm -f $(1)/$(2).key; \
	  start=$$(date +%s); \
	  $(6) && test -f $(5) && echo $$key > $(1)/$(2).key && \
	  echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(1)/$(2).time; \
	fi
endef

# SLICE ABSTRACT
# LEF and one timing view a corner, from the slice's placed database, with
# ideal clocks. Each view is written in a session of its own.
SLICE_ABSTRACT_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(SLICE_ABSTRACT) \
  RESULTS_DIR=$(SLICE_ABSTRACT) \
  LOG_DIR=$(SLICE_ABSTRACT)/logs \
  REPORTS_DIR=$(SLICE_ABSTRACT)/reports \
  OBJECTS_DIR=$(SLICE_ABSTRACT)/objects \
  ABSTRACT_DB=$(SLICE_ABSTRACT)/wfb_slice.odb \
  ABSTRACT_SDC=$(SLICE_ABSTRACT)/wfb_slice.sdc \
  ABSTRACT_DIR=$(SLICE_ABSTRACT) \
  NUM_CORES=$(FLOW_THREADS) \
  run RUN_SCRIPT=$(PROJECT_ROOT)/flow/wfb_top/slice_abstract.tcl

SLICE_VIEWS := $(SLICE_ABSTRACT)/wfb_slice.lef \
  $(addprefix $(SLICE_ABSTRACT)/wfb_slice_,slow.lib typical.lib fast.lib)

.PHONY: top-abstract top-synth top-floorplan top-place top-report top-image top-check
top-abstract: slice-place
	$(call run_top_stage,$(SLICE_ABSTRACT),abstract,$(SLICE_DIR)/3_place.key,\
	  flow/wfb_top/slice_abstract.tcl constraints/wfb_slice.func.sdc,$(SLICE_ABSTRACT)/wfb_slice_fast.lib,\
	  cp $(SLICE_DIR)/3_place.odb $(SLICE_ABSTRACT)/wfb_slice.odb && \
	  grep -v set_driving_cell constraints/wfb_slice.func.sdc > $(SLICE_ABSTRACT)/wfb_slice.sdc && \
	  rm -f $(SLICE_VIEWS) && \
	  for corner in slow typical fast; do \
	    $(SLICE_ABSTRACT_ORFS) ABSTRACT_CORNER=$$corner RUN_LOG_NAME_STEM=abstract_$$corner >/dev/null; \
	  done && \
	  ls $(SLICE_VIEWS))

# TOP STAGES
# Synthesis sees only the slice's ports, so its key leaves the slice's views
# out and the floorplan's takes them in.
TOP_SYNTH_INPUTS := $(TOP_RTL) rtl/wfb_slice.sv $(addprefix $(KIT_BUILD)/lib/,fakeram_256x64.lib fakeram7_64x256.lib) \
  constraints/wfb_top.func.sdc $(TOP_CONFIG) flow/top.mk flow/wfb_top/rtl_files.py
TOP_FLOORPLAN_INPUTS := $(SLICE_ABSTRACT)/abstract.key flow/lib/scan.tcl flow/lib/pins.tcl $(wildcard flow/lib/top_*.tcl) \
  $(addprefix flow/wfb_top/,floorplan.tcl tapcell.tcl pdn.tcl pins.tcl layer_rc.tcl)
TOP_PLACE_INPUTS := flow/lib/scan.tcl $(wildcard flow/lib/top_*.tcl) flow/wfb_top/place.tcl flow/wfb_top/place_repair.tcl

top-synth: kit-libs top-abstract
	$(call run_top_stage,$(TOP_DIR),1_synth,,$(TOP_SYNTH_INPUTS),$(TOP_DIR)/1_synth.odb,\
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth)

top-floorplan: top-synth
	$(call run_top_stage,$(TOP_DIR),2_floorplan,$(TOP_DIR)/1_synth.key,$(TOP_FLOORPLAN_INPUTS),$(TOP_DIR)/2_floorplan.odb,\
	  $(TOP_ORFS) do-floorplan)

top-place: top-floorplan
	$(call run_top_stage,$(TOP_DIR),3_place,$(TOP_DIR)/2_floorplan.key,$(TOP_PLACE_INPUTS),$(TOP_DIR)/3_place.odb,\
	  $(TOP_ORFS) do-place)

# PLACED REVIEW
top-report: top-place
	$(call run_top_stage,$(TOP_DIR),3_report,$(TOP_DIR)/3_place.key,flow/wfb_top/report_place.tcl,$(TOP_DIR)/reports/3_place_timing.rpt,\
	  $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/wfb_top/report_place.tcl RUN_LOG_NAME_STEM=3_report)

top-check: top-place
	CHECK_DB=$(TOP_DIR)/3_place.odb CHECK_CONFIG=$(TOP_CONFIG) \
	  openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/check_top_floorplan.tcl

TOP_LEFS := $(addprefix $(ASAP7_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x256.lef) \
  $(SLICE_ABSTRACT)/wfb_slice.lef
top-image: top-place
	$(call run_top_stage,$(TOP_DIR),3_image,$(TOP_DIR)/3_place.key,flow/lib/layout_image.py,$(FLOW_BUILD)/wfb_top_placed.png,\
	  echo 'read_db $(TOP_DIR)/3_place.odb; write_def $(TOP_DIR)/3_place.def; exit' | openroad -no_splash && \
	  LAYOUT_DEF=$(TOP_DIR)/3_place.def LAYOUT_PNG=$(FLOW_BUILD)/wfb_top_placed.png \
	  LAYOUT_LEFS="$(TOP_LEFS)" \
	  klayout -b -r flow/lib/layout_image.py)
