# expect: FAIL  clk
# one port register clocked 60 ps late
set_clock_latency 60 [lindex [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] 0]
