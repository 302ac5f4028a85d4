# ECO on the routed top, ahead of the final report: the finishing stage's first
# step repairs and routes globally, and writes the input of the flow's own route
# stage in the variant 'eco', whose routed database the finishing stage then
# takes (the Makefile's joiner-eco). The finishing stage clears the flow's own
# names for these settings.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/joiner/eco.tcl
export ECO_RESULTS_DIR = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
export ECO_GLOBAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
export ECO_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# at the flow's own slew margin of 30% the repair took 224 buffers for the
# sign-off's two slew misses
export ECO_SLEW_MARGIN = 10
# the clock slew limit of the typical corner, in ps, and the buffer that splits a leaf
export ECO_CLOCK_SLEW = 60
export ECO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
# the delay cell of the hold chains
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
# setup slack in ps that the hold repair leaves on every path it delays
export ECO_HOLD_SETUP_MARGIN = 20
# setup paths under this slack in ps whose load sits behind buffers in series
# of one tree get a buffer of their own on the tree's first buffer
export ECO_TREE_SLACK = 20
export ECO_TREE_BUFFER = BUFx4_ASAP7_75t_L
# repeaters on paths from input ports into the slices under this setup slack in
# ps become this buffer
export ECO_PORT_SLACK = 30
export ECO_PORT_BUFFER = BUFx12f_ASAP7_75t_SL
export ECO_FILL_CELLS = $(FILL_CELLS)
export ECO_BOTTOM_LAYER = $(MIN_ROUTING_LAYER)
export ECO_TOP_LAYER = $(MAX_ROUTING_LAYER)

# threshold swaps after the ECO's route (vt_swap.tcl): setup paths under this
# margin in ps get faster cells, hold paths under the hold margin slower ones,
# and the SLVT share stays under its limit in percent, two points below the
# specification's 32%. Sign-off of run 21 read four port paths 1.0 to 5.6 ps
# short that the repair stage after this one had timed at 0 ps or more.
export VT_SETUP_MARGIN = 15
export VT_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
export VT_SLVT_LIMIT = 30
