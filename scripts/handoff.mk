# Included by the top-level Makefile after flow/top.mk, from the project's root.

# HAND-OFF SOURCES
# An ECO database is named on the command line instead of the flow's. The
# slice's LEF and Liberty views are copied from HANDOFF_SLICE_VIEWS when that
# folder's database is HANDOFF_SLICE_DB, and written again from
# HANDOFF_SLICE_DB otherwise.
HANDOFF_DIR ?= build/handoff
HANDOFF_TOP_DB ?= build/flow/wfb_top/6_final.odb
HANDOFF_TOP_GDS ?= build/flow/wfb_top/6_final.gds
HANDOFF_SLICE_DB ?= build/flow/wfb_slice/6_final.odb
HANDOFF_SLICE_VIEWS ?= build/flow/wfb_slice_abstract
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

HANDOFF_FILES := wfb_top.gds wfb_slice.lef wfb_top.lef \
  $(foreach level,wfb_slice wfb_top,$(HANDOFF_CORNERS:%=$(level)_%.lib)) \
  wfb_slice.v wfb_top.v \
  $(foreach level,wfb_slice wfb_top,$(HANDOFF_CORNERS:%=$(level)_%.spef)) \
  $(foreach level,wfb_slice wfb_top,$(HANDOFF_MODES:%=$(level).%.sdc))

# $(1) file of the hand-off
handoff_kind = $(patsubst lib,liberty,$(patsubst v,verilog,$(patsubst .%,%,$(suffix $(1)))))
handoff_source = $(if $(filter %.gds,$(1)),$(HANDOFF_TOP_GDS),$(if $(filter wfb_top%,$(1)),$(HANDOFF_TOP_DB),$(HANDOFF_SLICE_DB)))

.PHONY: handoff handoff-sources
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	python3 -B scripts/handoff_manifest.py --dir $(HANDOFF_DIR) \
	  $(foreach file,$(HANDOFF_FILES),--view $(call handoff_kind,$(file)) $(file) $(call handoff_source,$(file))) \
	  --source $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/wfb_top.gds \
	  --source $(HANDOFF_TOP_DB) $(HANDOFF_WORK)/wfb_top/wfb_top.odb \
	  --source $(HANDOFF_SLICE_DB) $(HANDOFF_WORK)/wfb_slice/wfb_slice.odb \
	  --interface $(HANDOFF_WORK)/wfb_slice.interface $(HANDOFF_WORK)/wfb_top.interface

# SOURCE COPIES
# Flow runs rewrite build/flow in place, so the views are made from copies
# taken at the start. A copy is replaced only when its source has changed, so
# that make redoes only the views that depend on it. The manifest is written
# last, so a failed run leaves none.
# $(1) the source's variable
define handoff_copy
	@mkdir -p $(@D)
	@if [ ! -s "$($(1))" ]; then echo "FAIL: $(1) '$($(1))' is missing or empty"; exit 1; fi
	@cmp -s $($(1)) $@ || { cp $($(1)) $@.tmp && mv $@.tmp $@ && echo "Copied $($(1))"; }
endef

handoff-sources:
	@rm -f $(HANDOFF_DIR)/MANIFEST

$(HANDOFF_WORK)/wfb_top/wfb_top.odb: handoff-sources
	$(call handoff_copy,HANDOFF_TOP_DB)

$(HANDOFF_WORK)/wfb_slice/wfb_slice.odb: handoff-sources
	$(call handoff_copy,HANDOFF_SLICE_DB)

# SESSIONS
# $(1) log, $(2) settings, $(3) script, $(4) files to remove when it fails
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	@start=$$(date +%s); \
	if ! env $(2) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_KIT_LIBS=$(KIT_BUILD)/lib FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit $(3) > $(HANDOFF_LOGS)/$(1).log 2>&1; then \
	  rm -f $(4); \
	  grep -E '^(FAIL|\[ERROR|Error)' $(HANDOFF_LOGS)/$(1).log | head -5; \
	  echo "FAIL: $(1), see $(HANDOFF_LOGS)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# MERGED LAYOUT
# The top flow's GDS already holds the slices' layout.
$(HANDOFF_DIR)/wfb_top.gds: handoff-sources scripts/handoff_gds.py
	$(call handoff_copy,HANDOFF_TOP_GDS)
	@$(HANDOFF_PYTHON) -B scripts/handoff_gds.py $@ --top wfb_top --block wfb_slice --instances 4 || { rm -f $@; exit 1; }

# NETLISTS, PARASITICS AND THE TOP'S ABSTRACT
# $(1) level
handoff_level_views = $(addprefix $(HANDOFF_DIR)/$(1),.v $(HANDOFF_CORNERS:%=_%.spef)) $(HANDOFF_WORK)/$(1).interface
HANDOFF_SLICE_NETLIST := $(call handoff_level_views,wfb_slice)
HANDOFF_TOP_NETLIST := $(call handoff_level_views,wfb_top) $(HANDOFF_DIR)/wfb_top.lef
HANDOFF_VIEW_INPUTS := scripts/handoff_views.tcl scripts/handoff_setup.tcl
HANDOFF_VIEW_SETTINGS = HANDOFF_DB=$< HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

$(HANDOFF_SLICE_NETLIST) &: $(HANDOFF_WORK)/wfb_slice/wfb_slice.odb $(HANDOFF_VIEW_INPUTS)
	$(call handoff_session,wfb_slice.views,HANDOFF_LEVEL=wfb_slice $(HANDOFF_VIEW_SETTINGS),scripts/handoff_views.tcl,$(HANDOFF_SLICE_NETLIST))

$(HANDOFF_TOP_NETLIST) &: $(HANDOFF_WORK)/wfb_top/wfb_top.odb $(HANDOFF_VIEW_INPUTS)
	$(call handoff_session,wfb_top.views,HANDOFF_LEVEL=wfb_top $(HANDOFF_VIEW_SETTINGS),scripts/handoff_views.tcl,$(HANDOFF_TOP_NETLIST))

# SLICE ABSTRACT
# Written again by the flow's own script, a corner a session, on the
# hand-off's extraction.
HANDOFF_SLICE_ABSTRACT := $(addprefix $(HANDOFF_DIR)/,wfb_slice.lef $(HANDOFF_CORNERS:%=wfb_slice_%.lib))
HANDOFF_SLICE_FOLDER = $(abspath $(HANDOFF_WORK)/wfb_slice)

$(HANDOFF_SLICE_ABSTRACT): FLOW_THREADS = $(HANDOFF_THREADS)
$(HANDOFF_SLICE_ABSTRACT) &: $(HANDOFF_WORK)/wfb_slice/wfb_slice.odb $(HANDOFF_DIR)/wfb_slice_slow.spef \
  constraints/wfb_slice.func.sdc flow/wfb_top/slice_abstract.tcl \
  $(wildcard $(addprefix $(HANDOFF_SLICE_VIEWS)/,wfb_slice.odb $(notdir $(HANDOFF_SLICE_ABSTRACT))))
	@rm -f $(HANDOFF_SLICE_ABSTRACT)
	@if cmp -s $(HANDOFF_SLICE_VIEWS)/wfb_slice.odb $<; then \
	  echo "Slice abstract: $(HANDOFF_SLICE_VIEWS) was made from the same database, copied"; \
	  cp $(addprefix $(HANDOFF_SLICE_VIEWS)/,$(notdir $(HANDOFF_SLICE_ABSTRACT))) $(HANDOFF_DIR)/; \
	else \
	  grep -v set_driving_cell constraints/wfb_slice.func.sdc > $(HANDOFF_SLICE_FOLDER)/wfb_slice.sdc && \
	  for corner in $(HANDOFF_CORNERS); do \
	    start=$$(date +%s); \
	    $(call SLICE_VIEW_ORFS,$(HANDOFF_SLICE_FOLDER),,$(abspath $(HANDOFF_DIR)/wfb_slice_slow.spef)) \
	      ABSTRACT_CORNER=$$corner RUN_LOG_NAME_STEM=abstract_$$corner > /dev/null \
	      || { echo "FAIL: slice abstract at $$corner, see $(HANDOFF_SLICE_FOLDER)/logs/abstract_$$corner.log"; exit 1; }; \
	    echo "wfb_slice_$$corner.lib: $$(( $$(date +%s) - start )) s"; \
	  done && \
	  cp $(addprefix $(HANDOFF_SLICE_FOLDER)/,$(notdir $(HANDOFF_SLICE_ABSTRACT))) $(HANDOFF_DIR)/; \
	fi

# TOP TIMING VIEWS
# As the slice's views, which the slice flow writes with WFB_SCAN_FREE set,
# the top's keep the hold arcs of scan_en and test_mode and leave their setup
# to the shift mode.
HANDOFF_TIMING_SETTINGS = HANDOFF_DB=$< HANDOFF_SDC=$(HANDOFF_WORK)/wfb_top/wfb_top.sdc

$(HANDOFF_WORK)/wfb_top/wfb_top.sdc: constraints/wfb_top.func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF_DIR)/wfb_top_%.lib: $(HANDOFF_WORK)/wfb_top/wfb_top.odb $(HANDOFF_DIR)/wfb_top_%.spef $(HANDOFF_DIR)/wfb_slice_%.lib \
  $(HANDOFF_WORK)/wfb_top/wfb_top.sdc scripts/handoff_timing.tcl scripts/handoff_setup.tcl
	$(call handoff_session,wfb_top_$*.lib,WFB_SCAN_FREE=1 HANDOFF_LEVEL=wfb_top HANDOFF_CORNER=$* $(HANDOFF_TIMING_SETTINGS),scripts/handoff_timing.tcl,$@)

# CONSTRAINTS
HANDOFF_SDC_INPUTS := scripts/handoff_sdc.tcl scripts/handoff_setup.tcl
HANDOFF_SLICE_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/wfb_slice_%.spef)
HANDOFF_TOP_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/wfb_top_%.spef)
HANDOFF_SLICE_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/wfb_slice_%.lib)

$(HANDOFF_DIR)/wfb_slice.%.sdc: $(HANDOFF_WORK)/wfb_slice/wfb_slice.odb $(HANDOFF_SLICE_SPEF) constraints/wfb_slice.%.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,wfb_slice.$*.sdc,HANDOFF_LEVEL=wfb_slice HANDOFF_MODE=$* $(HANDOFF_VIEW_SETTINGS),scripts/handoff_sdc.tcl,$@)

$(HANDOFF_DIR)/wfb_top.%.sdc: $(HANDOFF_WORK)/wfb_top/wfb_top.odb $(HANDOFF_TOP_SPEF) $(HANDOFF_SLICE_LIBS) constraints/wfb_top.%.sdc \
  $(HANDOFF_SDC_INPUTS)
	$(call handoff_session,wfb_top.$*.sdc,HANDOFF_LEVEL=wfb_top HANDOFF_MODE=$* $(HANDOFF_VIEW_SETTINGS),scripts/handoff_sdc.tcl,$@)
