# run by sta: FLAT_CORNER (slow or fast), FLAT_LIBS, FLAT_SLICE_NETLIST,
# FLAT_SLICE_SPEF, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SDC, FLAT_REPORT
foreach name {FLAT_CORNER FLAT_LIBS FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(FLAT_LIBS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
    $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the slice's own netlist stands in for its view, so the top links through it
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design joiner

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == joiner_slice" *]
if {[llength $slices] != 8} {
  puts "FAIL  expected 8 slice instances, found [llength $slices]"
  exit 1
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
}

set out [open $::env(FLAT_REPORT) w]
puts $out "corner $::env(FLAT_CORNER)"
foreach {kind side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $out [format "%s_wns_ps %.1f" $kind $wns]
  puts $out [format "%s_tns_ps %.1f" $kind $tns]
  puts $out "${kind}_violations [sta::endpoint_violation_count $side]"
}
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -fields {input_pins slew cap}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -fields {input_pins slew cap}
report_check_types -max_slew -max_capacitance -violators
set unannotated [report_parasitic_annotation]
exit 0
