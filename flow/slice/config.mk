export PLATFORM = asap7
export DESIGN_NAME = joiner_slice
export DESIGN_NICKNAME = slice

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl

# regfile macro, typical view only
REGFILE_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
REGFILE_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB)

# synthesis
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/slice_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ASAP7_USE_VT = LVT RVT SLVT

# no adder map: adders are left to ABC, which maps them for delay
export ADDER_MAP_FILE =

# the platform maps at its fast corner unless told otherwise
export CORNER = WC

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(REGFILE_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# floorplan
# placement repair leaves about 2.6% less cell area than synthesis gave, so the
# outline is drawn at 54.5% of the synthesised area for 53% once placed
export CORE_UTILIZATION = 54.5
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export HOLD_BUFFER_ROOM = 3
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/slice/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/slice/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/slice/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/threshold.tcl
export SKIP_REPORT_METRICS = 1

# clock tree and routing
include $(FLOW_DIR)/slice/route.mk
