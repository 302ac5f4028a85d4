source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

# beside the check stage's tag and mask compare, where the second revision's
# replay drop goes
place_spares {u_check/gen_classify*} {
  NAND2x1_ASAP7_75t_R 12 NOR2x1_ASAP7_75t_R 12 INVx1_ASAP7_75t_R 8 AND2x2_ASAP7_75t_R 6
  OR2x2_ASAP7_75t_R 6 XOR2x1_ASAP7_75t_R 4 AO22x1_ASAP7_75t_R 4 OAI21x1_ASAP7_75t_R 4
} 4 clk scan_en

stitch_scan_chains {clk {0 1 2 3}} $::env(RESULTS_DIR)/scan_chains.tsv
