source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

# beside the configuration and status registers, where the second revision's
# sticky replay bit goes
place_spares {u_registers*} {
  NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2
} 2 clk scan_en

# the slices' chains pass through the top on scan_in[31:0] as the RTL joins them
stitch_scan_chains {clk {32 33 34 35} aclk {36}} $::env(RESULTS_DIR)/scan_chains.tsv
