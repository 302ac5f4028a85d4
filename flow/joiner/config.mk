export PLATFORM = asap7
export DESIGN_NAME = joiner
export DESIGN_NICKNAME = joiner

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
RTL_DIR ?= $(PROJECT_DIR)/rtl
SLICE_VIEWS ?= $(PROJECT_DIR)/build/slice/views

# the slice is hardened: its abstract and one timing view per corner
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/joiner_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/joiner_slice_slow.lib

# synthesis; the slice comes from its view, so its own source stays out
export VERILOG_FILES = $(filter-out %/joiner_slice.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/joiner_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 1111
# Each slice's register stage stays a module of its own. Flattened, the eight
# stages' timeout and reset registers are equal, and Yosys merged them into one
# set that drove every slice from one place across the die.
# The front end names a module for each instance.
export SYNTH_KEEP_MODULES = $(foreach index,0 1 2 3 4 5 6 7,joiner_slice_port$$joiner.g_slice[$(index)].u_port)
export ASAP7_USE_VT = LVT RVT SLVT

# no adder map: adders are left to ABC, which maps them for delay
export ADDER_MAP_FILE =

# the platform maps at its fast corner unless told otherwise
export CORNER = WC

# timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/joiner_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/joiner_slice_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/parasitics.tcl

# floorplan: a west strip, the row of slices, a south and a north strip
export WEST_STRIP = 20
export SOUTH_STRIP = 60
export NORTH_STRIP = 40
export SLICE_CHANNEL = 12
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/joiner/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/joiner/floorplan.tcl
export PDN_TCL = $(FLOW_DIR)/joiner/pdn.tcl

# placement; routability-driven placement took most of the top's run (17 rounds,
# with half the tiles still overflowing in the placer's own estimate), so it is
# off and the strips are judged from global route
export PLACE_DENSITY = 0.5
# Repair buffers long wires to 70% of the slew limit. At the limit itself, the
# cross-die wires became chains of BUFx2 at 250 to 310 ps of slew and 190 to
# 270 ps a stage at SS.
export SLEW_MARGIN = 30
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/joiner/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/joiner/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/threshold.tcl
export SKIP_REPORT_METRICS = 1

# clock tree and routing
include $(FLOW_DIR)/joiner/route.mk
