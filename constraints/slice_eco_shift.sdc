source [file join [file dirname [info script]] slice_shift.sdc]

set_output_delay {*}$outside -max 450 [get_ports sts_replay]
set_output_delay {*}$outside -min 0 [get_ports sts_replay]
