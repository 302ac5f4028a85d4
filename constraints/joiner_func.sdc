source /opt/signoff/sdc.tcl

# clocks
# aclk comes from the source of clk with every rising edge on a rising edge of clk, so the two are timed as one domain
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name aclk -period 2222 -waveform {0 1111} [get_ports aclk]
set_clock_uncertainty -setup 35 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival aclk]

# planes
set plane_inputs [get_ports {plane_valid[*] plane_data[*] plane_seq[*] plane_row[*] rst_n}]
set_input_delay {*}$outside -max 500 $plane_inputs
set_input_delay {*}$outside -min 0 $plane_inputs
set_output_delay {*}$outside -max 555 [get_ports {plane_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {plane_ready[*]}]

# host
set host_outputs [get_ports {host_valid host_data[*] host_seq[*] host_row[*] host_missing[*] host_error}]
set_output_delay {*}$outside -max 445 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs
set_input_delay {*}$outside -max 390 [get_ports host_ready]
set_input_delay {*}$outside -min 0 [get_ports host_ready]

# AXI4-Lite slave
set axil_inputs [get_ports {aresetn axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$axil_outside -max 1000 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 1000 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs

# scan data: chains 0 to 35 on clk, chain 36 on aclk; scan_en holds every scan
# flop on its functional input here, so these budgets only keep the ports
# constrained, and the chains run the width of the die from the west pins
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 100 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 100 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$axil_outside -max 100 [get_ports {scan_in[36]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$axil_outside -max 100 [get_ports {scan_out[36]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[36]}]
