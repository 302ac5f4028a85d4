# The tree was balanced on placement parasitics. Routed globally, the register
# tree's leaves read 99 to 210 ps later and the slices' clock pins 30 ps earlier,
# so every leaf, each slice's clock pin among them, is brought to the latest one
# again on global-route parasitics. This is done at the end of the tree stage,
# because a second global route in one session leaves out the nets added after
# the first (EST-0350 on the new delay buffers' pins).
source [file join [file dirname [info script]] clock_leaves.tcl]
set ::clock_cell_prefix route_
set ::leaf_step 25.0
set insertion [view_insertion]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch false
  }
}

# The tree builder's non-default rules come off the clock nets before the
# first global route. With them, the repair after global route stopped twice in
# the router's 3D maze route (GRT-0183, heap underflow) on nets that it had
# added, and without them the same repair ran to the end.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 1003 "non-default rules taken off $ndr_nets nets"

set_routing_layers -clock M5-M7
set resistance_aware {}
if {$::env(ENABLE_RESISTANCE_AWARE)} {
  set resistance_aware -resistance_aware
}
global_route {*}$::env(CLOCK_ROUTE_ARGS) {*}$resistance_aware
set_propagated_clock [all_clocks]
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -global_routing
  set latencies [leaf_latencies {clk aclk} $insertion]
  set early [tcl::mathfunc::min {*}[dict values $latencies]]
  set late [tcl::mathfunc::max {*}[dict values $latencies]]
  global_route -start_incremental
  set added [balance_leaves {clk aclk} $latencies]
  detailed_placement
  global_route -end_incremental {*}$resistance_aware
  utl::info FLW 976 [format "routed round %d: leaves from %.1f to %.1f ps, %d delay buffers added" \
    $round $early $late $added]
  if {!$added} {
    break
  }
}
estimate_parasitics -global_routing
set latencies [leaf_latencies {clk aclk} $insertion]
utl::info FLW 977 [format "routed: leaves from %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]]]

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch true
  }
}

# the delay buffers join the supplies
global_connect
