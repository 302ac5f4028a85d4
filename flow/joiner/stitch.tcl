source [file join [file dirname [info script]] .. common scan.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

# the slices' register stages, scan repeaters and beat trunks go back to the legalizer
foreach name [concat $::slice_port_cells $::scan_repeaters $::broadcast_cells] {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}

# beside the configuration and status registers, where the second revision's
# sticky replay bit goes
place_spares {u_registers*} {
  NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R 3 INVx1_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 2 OR2x2_ASAP7_75t_R 2
} 2 clk scan_en

# the slices' chains pass through the top on scan_in[31:0] as the RTL joins them
stitch_scan_chains {clk {32 33 34 35} aclk {36}} $::env(RESULTS_DIR)/scan_chains.tsv

# The clock inputs cross half the die to the tree's root. Placement's repair
# would buffer them as long data wires (0.66 ns of slew on clk in an earlier
# run), so they are left alone here and handed to the tree builder.
foreach port {clk aclk} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  $net setDoNotTouch true
}
