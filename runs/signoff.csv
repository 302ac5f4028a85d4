name,figure,value
joiner,bench_egress_gbps,230.4
joiner,bench_latency_cycles,15
joiner,cell_area_um2,8954.07
joiner,core_area_um2,210663
joiner,die_area_um2,212943
joiner,excepted_endpoints,0
joiner,exceptions,2
joiner,hold_slack_ns,0.005826
joiner,period_ns,1.111
joiner,power_mw,483.998
joiner,setup_slack_ns,0.015069
joiner,synth_cells,46690
joiner,timed_endpoints,36498
joiner,wire_length_um,1.6598e+06
slice,bench_egress_gbps,230.4
slice,bench_latency_cycles,15
slice,cell_area_um2,6533.46
slice,core_area_um2,13750.5
slice,die_area_um2,14292.4
slice,excepted_endpoints,0
slice,exceptions,2
slice,hold_slack_ns,0.005356
slice,period_ns,1.111
slice,power_mw,53.3773
slice,setup_slack_ns,0.02705
slice,synth_cells,43346
slice,timed_endpoints,27386
slice,wire_length_um,257645
