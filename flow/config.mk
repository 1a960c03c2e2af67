FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR = $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = flagtail_tsd
export DESIGN_NICKNAME = flagtail_tsd
export PLATFORM = asap7

# design sources as listed for sign-off
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
export SDC_FLOW = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SCRIPTS = $(FLOW_DIR)

# macros
MACROS = fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# the stock adder map and ABC's mapping leave long carry chains, which the slow corner cannot close
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# Synthesis gives 12,615 um2 of standard cells once each flop is sized as its scan twin,
# and the macros take 15,213 um2. At 56% the core needs 49,693 um2, so a 3:2 core of
# 273.402 x 182.25 um (whole sites and rows). The die adds 2.16 um all round for the pins.
export DIE_AREA = 0 0 277.722 186.57
export CORE_AREA = 2.16 2.16 275.562 184.41
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# pins and routing layers
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/resize.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS = 1

# Settings of the clock tree and later stages stand in their own files, so that a change
# there leaves synthesis and placement as they are.
include $(FLOW_DIR)/store.mk $(FLOW_DIR)/clock.mk $(FLOW_DIR)/route.mk
