# port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# The scan enable stays free in the flow, so that shift paths get hold repair
# too. Until the chains are stitched, each scan flop's SI takes its own QN, and
# those loops, which no chain keeps, get no hold buffers.
unset_case_analysis [get_ports scan_en]
set loops {}
foreach si [get_pins -hierarchical */SI] {
  set qn [get_pins -of_objects [get_cells -of_objects $si] -filter "lib_pin_name==QN"]
  set si_net [get_nets -quiet -of_objects $si]
  set qn_net [get_nets -quiet -of_objects $qn]
  if {[llength $si_net] && [llength $qn_net] && [get_full_name $si_net] eq [get_full_name $qn_net]} {
    lappend loops $si
  }
}
if {[llength $loops]} {
  set_false_path -hold -to $loops
}
utl::info FLW 970 "[llength $loops] scan inputs still on their own flop's output"

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Placement left the scan enable unbuffered, because it was held constant
# there. Its tree is built here, from placement parasitics: at global route
# every buffer of a net of 6,500 pins is routed again on its own.
repair_design_helper
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
