export PLATFORM = asap7
export DESIGN_NAME = wfb_slice
export DESIGN_NICKNAME = wfb_slice

export PROJECT_ROOT                     # with SLICE_RTL, from flow/flow.mk

KIT_LIB_DIR = $(PROJECT_ROOT)/build/kit/lib
SLICE_FLOW = $(PROJECT_ROOT)/flow/wfb_slice

# SYNTHESIS
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# TIMING VIEWS
export SDC_FILE = $(PROJECT_ROOT)/constraints/wfb_slice.func.sdc
export WFB_SLICE_SDC = $(SDC_FILE)
export WFB_SCAN_FREE = 1
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(KIT_LIB_DIR)/fakeram7_256x34.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Core 166.32 x 84.24 um (3,080 sites by 312 rows), inside a 0.54 um ring
# that keeps the supply straps off the pins. The third build placed 7,240 um2
# of stores, logic and taps, which is 52% of this core.
export DIE_AREA = 0 0 167.4 85.32
export CORE_AREA = 0.54 0.54 166.86 84.78
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/place.tcl
export TNS_END_PERCENT = 100
# Slew repair aims 30% under the limit. The routed slice had 23 pins over
# 0.32 ns that the flow's repair had passed (worst 0.373 ns), and with a 20%
# margin the third and fourth builds still had 9 and 36 at sign-off (worst
# 0.361 and 0.359 ns).
export SLEW_MARGIN = 30

# CLOCK TREE
export PRE_CTS_TCL = $(SLICE_FLOW)/clock.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SLICE_FLOW)/clock_repair.tcl
# Sign-off's extraction read setup 21 ps and hold 15 ps worse than the flow's
# on the lane stores' data inputs, hence the margins.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 25

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW)/route.tcl
# The 544 feedthrough nets cross the slice in 150 ps. On the lower layers
# they took 300 ps, so timing-critical nets are routed first and with
# resistance in view, which lifts them to M5 and M6.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -critical_nets_percentage 10
