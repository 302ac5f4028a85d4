# expect: FAIL  clk
# one input port register clocked late: 60 ps of latency on ideal clocks, or its
# leaf buffer and the buffer before it swapped for the weakest buffer once the
# tree is built
set path [lindex [find_timing_paths -from [get_ports in_valid] -to [all_registers -data_pins]] 0]
set clock_pin [get_pins -of_objects [get_cells -of_objects [$path pin]] -filter "is_register_clock"]
if {$::clock_tree_built} {
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  set input [get_pins -of_objects $leaf -filter "direction == input"]
  set branch [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  replace_cell $leaf BUFx2_ASAP7_75t_R
  replace_cell $branch BUFx2_ASAP7_75t_R
} else {
  set_clock_latency 60 $clock_pin
}
