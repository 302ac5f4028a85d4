source [file join [file dirname [info script]] .. common scan.tcl]

# the slices' chains pass through the top on scan_in[31:0] as the RTL joins them
stitch_scan_chains {clk {32 33 34 35} aclk {36}} $::env(RESULTS_DIR)/scan_chains.tsv
