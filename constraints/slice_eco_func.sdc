source [file join [file dirname [info script]] slice_func.sdc]

# the replay pulse runs down the channel and along the OR chain of the south
# strip to STATUS bit 4 in the same cycle, so the top takes 650 ps of it
set_output_delay {*}$outside -max 650 [get_ports sts_replay]
set_output_delay {*}$outside -min 0 [get_ports sts_replay]
