# clock tree; timing is repaired after the tree in POST_CTS_TCL, against port
# budgets that follow the tree, so the constraints' path goes under a name that
# the stage keeps
export CONSTRAINTS_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/slice/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/slice/cts_post.tcl

# finishing: filler cells close every row; there is no metal fill (USE_FILL),
# because the kit has no fill rules and its deck wants M4 to M7 on the track grid
export GDS_ALLOW_EMPTY = fake.*
