source [file join [file dirname [info script]] .. common scan.tcl]

stitch_scan_chains {clk {0 1 2 3}} $::env(RESULTS_DIR)/scan_chains.tsv
