set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# no port drivers in the view: write_timing_model would count them into every arc
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(SPEF_FILE)

# The model takes the source latency into every arc. Its clock-tree-path arcs
# carry the slice's insertion delay, against which the top's tree is balanced.
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

set file [open $view]
set text [read $file]
close $file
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
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
