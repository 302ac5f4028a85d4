set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set routed [info exists ::env(SPEF_FILE)]

# no port drivers in the view: write_timing_model would count them into every arc
set ::timing_view 1
set ::clock_tree_built $routed
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# The model takes the source latency into every arc. Its clock-tree-path arcs
# carry the slice's insertion delay, against which the top's tree is balanced.
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

set file [open $view]
set text [read $file]
close $file
if {$routed} {
  set tree_arc {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $tree_arc] $text -> value]} {
      utl::error FLW 950 "no $kind clock-tree-path arc in $view"
    }
    if {$value <= 0} {
      utl::error FLW 952 "$corner $kind insertion delay of $value in $view: the slice has no tree"
    }
    utl::info FLW 951 "$corner $kind insertion delay $value"
  }
} else {
  # A placed slice has ideal clocks, so its data arcs count no latency inside
  # it, but its clock-tree-path arcs still measure the unbuffered clock nets
  # behind the clock gates (up to 1.5 ns), which the top would subtract from
  # every output arc. Those arcs are zero until the slice has its tree.
  set tree_arc {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  set zeroed [regsub -all $tree_arc $text {\10.00000\20.00000} text]
  if {$zeroed != 2} {
    utl::error FLW 953 "expected the two clock-tree-path arcs of the clock pin in $view, found $zeroed"
  }
  set file [open $view w]
  puts -nonewline $file $text
  close $file
}
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
