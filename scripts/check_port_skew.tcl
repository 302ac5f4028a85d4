foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# ideal clocks until the tree is built, whose buffers the tree builder names clkbuf_*
set built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $built
read_sdc $::env(SDC_FILE)
if {$built} {
  source $::env(LAYER_PARASITICS_FILE)
  set spef [file rootname $::env(ODB_FILE)].spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
} else {
  unset_propagated_clock [all_clocks]
}
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# registers on port paths, scan ports aside
proc functional {ports} {
  return [lmap port $ports {
    if {[string match scan_* [get_full_name $port]]} continue
    set port
  }]
}
# port registers: the capture side of input paths and the launch side of output
# paths, each with its clock
set registers {}
set cells {}
foreach end [find_timing_paths -from [functional [all_inputs -no_clocks]] -to [all_registers -data_pins] \
    -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [$end pin]]
  dict set registers [get_full_name $cell] [get_name [$end target_clk]]
  lappend cells $cell
}
foreach end [find_timing_paths -from [all_registers -clock_pins] -to [functional [all_outputs]] \
    -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
  set cell [get_cells -of_objects [get_property $end startpoint]]
  dict set registers [get_full_name $cell] [get_name [get_property $end startpoint_clock]]
  lappend cells $cell
}

# the clock arrival at each register, read on its capture side for both kinds
# alike; an output path's source latency holds only the clock's source latency,
# not the tree
set inputs [get_pins -of_objects $cells -filter "direction == input"]
set arrivals {}
foreach end [find_timing_paths -to $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  set register [get_full_name [get_cells -of_objects [$end pin]]]
  if {[dict exists $registers $register] && [$end is_check]} {
    dict set arrivals [dict get $registers $register] $register [$end target_clk_delay]
  }
}
set unread [expr {[dict size $registers] - [tcl::mathop::+ 0 {*}[lmap {clock values} $arrivals {dict size $values}]]}]
if {$unread} {
  puts "FAIL  $unread port registers have no timed input of their own"
  exit 1
}

set failures 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $arrivals $name]} {
    puts "FAIL  clock $name reaches no port register"
    incr failures
    continue
  }
  set values [lmap value [dict values [dict get $arrivals $name]] {sta::time_sta_ui $value}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set early [tcl::mathfunc::min {*}$values]
  set late [tcl::mathfunc::max {*}$values]
  set bound [expr {max(0.05 * [get_property $clock period], 30.0)}]
  set spread [expr {max($late - $mean, $mean - $early)}]
  set verdict [expr {$spread <= $bound ? "PASS" : "FAIL"}]
  puts [format "%s  %s %s clock: %d port registers, insertion %.1f ps mean, %.1f to %.1f, %.1f ps from the mean (at most %.1f)" \
    $verdict $name [expr {$built ? "propagated" : "ideal"}] [llength $values] $mean $early $late $spread $bound]
  incr failures [expr {$verdict eq "FAIL"}]
}
exit [expr {$failures > 0}]
