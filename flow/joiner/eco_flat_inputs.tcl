# The routed top's netlist and extracted parasitics, as the ECO stage's first
# step, for timing across the hierarchy (scripts/flat_holds.tcl), whose hold
# misses the ECO mends as well. Extracted as the ECO itself extracts them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_FLAT_DIR)/5_route.spef
write_verilog -remove_cells [find_physical_only_masters] $::env(ECO_FLAT_DIR)/5_route.v
