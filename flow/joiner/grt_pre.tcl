# Clock nets go on M5 to M7 only. On the platform's M4 the long clock spine
# from the south-centre pin to the slices read 409 to 455 ps of arrival at the
# slice pins, against 297 ps on the upper layers.
set_routing_layers -clock M5-M7

# The hold repair after global route stopped gaining after about 450 buffers,
# with status registers at the channels' south ends 17.8 ps short, and then went
# on adding a buffer a step without gain (over 500 more in ten minutes). It is
# held to 1% of the instances, where the resizer stops with RSZ-0060, and what
# it leaves is listed for repair on the routed database.
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper {args} {
  if {[catch {flow_repair_timing_helper -max_buffer_percent 1 {*}$args} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 1004 "hold repair stopped at its limit of 1% of the instances"
  }
}
