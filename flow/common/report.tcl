set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# from the tree on, clocks are propagated and the port budgets follow the tree
set stage $::env(REPORT_STAGE)
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
switch $stage {
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  final { read_spef [file rootname $::env(ODB_FILE)].spef }
  default { utl::error FLW 931 "unknown stage $stage" }
}

set report $::env(REPORT_FILE)
set paths [file rootname $report].paths
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# instances by kind: taps apart, filler cells left out, macros apart
set cells 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set slvt 0
set scan_flops 0
set plain_flops 0
set clock_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDF* $name]} { incr scan_flops }
    if {[string match DFF* $name]} { incr plain_flops }
    if {[string match ICG* $name]} { incr clock_gates }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out "stage $stage"
puts $out "corner $corner"
puts $out [format "cells %d" $cells]
puts $out [format "cell_area_um2 %.1f" $cell_area]
puts $out [format "macro_area_um2 %.1f" $macro_area]
puts $out [format "core_area_um2 %.1f" $core_area]
puts $out [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $out [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $out "scan_flops $scan_flops"
puts $out "plain_flops $plain_flops"
puts $out "clock_gates $clock_gates"
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $out [format "clock_mean_arrival_ps %.1f" [mean_clock_arrival clk]]
puts $out "setup_violations [sta::endpoint_violation_count max]"
puts $out "hold_violations [sta::endpoint_violation_count min]"

# worst setup slack by kind of path, macros apart
proc worst_setup {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  return [format %.1f [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end $ends {$end slack}]]]]
}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macro_pins [get_pins -of_objects [get_cells $macro_names]]
set flops [all_registers -edge_triggered]
puts $out "setup_input_to_register_ps [worst_setup -from [all_inputs] -to $flops]"
puts $out "setup_register_to_register_ps [worst_setup -from $flops -to $flops]"
puts $out "setup_register_to_output_ps [worst_setup -from $flops -to [all_outputs]]"
puts $out "setup_input_to_output_ps [worst_setup -from [all_inputs] -to [all_outputs]]"
puts $out "setup_into_macros_ps [worst_setup -to $macro_pins]"
puts $out "setup_out_of_macros_ps [worst_setup -from $macro_pins]"
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pins slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -fields {input_pins slew cap fanout} -digits 1 >> $paths
check_setup -verbose >> $paths

# SLVT leaks most; the plan allows it on at most 32% of the cells
if {$slvt > 0.32 * $cells} {
  utl::error FLW 930 [format "SLVT on %.1f%% of the cells, above 32%%" [expr {100.0 * $slvt / $cells}]]
}
