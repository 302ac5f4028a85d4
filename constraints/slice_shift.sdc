source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode holds the scan enable for the whole test
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the regfile has a typical Liberty view only, so it carries twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
# timing views are written without drivers, because write_timing_model would count the driver into every arc
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# crossbar side, registered at the pins
set issue_inputs [get_ports {in_valid in_data[*] in_seq[*] in_plane[*] in_age_enable}]
set_input_delay {*}$outside -max 650 $issue_inputs
set_input_delay {*}$outside -min 0 $issue_inputs
set_output_delay {*}$outside -max 450 [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# egress side
set egress_outputs [get_ports {out_valid out_data[*] out_seq[*] out_missing[*] out_error}]
set_output_delay {*}$outside -max 450 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
set_input_delay {*}$outside -max 450 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# reset, configuration and status
set control_inputs [get_ports {rst_n cfg_enable cfg_timeout_limit[*] cfg_timeout_scale[*] cfg_inject[*]}]
set_input_delay {*}$outside -max 650 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set status_outputs [get_ports {sts_corrected sts_uncorrected sts_timeout sts_late}]
set_output_delay {*}$outside -max 450 $status_outputs
set_output_delay {*}$outside -min 0 $status_outputs

# scan data
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
