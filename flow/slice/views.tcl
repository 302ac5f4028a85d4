set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# no port drivers in the view: write_timing_model would count them into every arc
set ::timing_view 1
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# the model takes the source latency into every arc
set_clock_latency -source 0 [all_clocks]
set view $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

# With ideal clocks the model's data arcs count no clock latency inside the
# slice, but its clock-tree-path arcs still measure the unbuffered clock nets
# behind the clock gates (up to 1.5 ns), and the top subtracts that from every
# output arc. Until the slice has its tree, those arcs are zero.
set file [open $view]
set text [read $file]
close $file
set tree_arc {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
set zeroed [regsub -all $tree_arc $text {\10.00000\20.00000} text]
if {$zeroed != 2} {
  utl::error FLW 950 "expected the two clock-tree-path arcs of the clock pin in $view, found $zeroed"
}
set file [open $view w]
puts -nonewline $file $text
close $file
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
