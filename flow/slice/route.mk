# clock tree; timing is repaired after the tree in POST_CTS_TCL, against port
# budgets that follow the tree, so the constraints' path goes under a name that
# the stage keeps
export CONSTRAINTS_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# Hold is repaired to 10 ps beyond the constraints' 8 ps of uncertainty: flat
# timing reads hold inside a partition a few ps worse than the partition alone.
# At 20 ps the slice took over 9,000 hold buffers and stopped (RSZ-0060).
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(FLOW_DIR)/slice/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/slice/cts_post.tcl

# finishing: filler cells close every row; there is no metal fill (USE_FILL),
# because the kit has no fill rules and its deck wants M4 to M7 on the track grid
export GDS_ALLOW_EMPTY = fake.*
