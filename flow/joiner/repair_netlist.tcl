# the swapped top's netlist, for timing across the hierarchy ahead of the repairs
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_vt.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/5_vt.v
