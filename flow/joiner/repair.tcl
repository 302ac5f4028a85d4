# Second repair round on the routed top, after the threshold swaps. Sign-off of
# run 15 left hold misses on 17 endpoints, slew on three nets, one clock pin
# over the clock slew limit and three port registers too late at FF. Each is
# mended here with the smallest change, against the parasitics that the swap
# stage extracted from these wires, and only the nets that change are routed
# again, in this session. No extraction runs here, since it drops the router's
# patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_vt.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# routed parasitics; read again after a change of flavour, which leaves the
# changed cell's nets without them
proc routed_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_vt_swap.spef
  }
}

proc repair_report {label} {
  utl::info FLW 1050 "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}

routed_parasitics
repair_report "before the repairs"

# cells as routed, so that only new and resized cells are legalized
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

set layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock M5-$::env(ECO_TOP_LAYER)
remove_fillers
global_route -start_incremental -allow_congestion

# Each change names the cell as run 15 left it. Since the ECO stage times its
# new nets by placement estimates and mends hold across the hierarchy (run 20),
# it leaves some of these cells otherwise: a cell that is gone or has another
# master is left as it is, with a warning, and sign-off judges what remains.
set touched_nets [dict create]

# by the timer's name, which keeps the brackets of generate blocks unescaped
proc db_inst {name} {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst $cell]
}

proc change_cell {name from to} {
  global db
  set inst [db_inst $name]
  if {$inst eq "NULL"} {
    utl::warn FLW 1051 "$name is gone, left as it is"
    return 0
  }
  if {[[$inst getMaster] getName] ne $from} {
    utl::warn FLW 1064 "$name is a [[$inst getMaster] getName], not a $from, left as it is"
    return 0
  }
  if {![$inst swapMaster [$db findMaster $to]]} {
    utl::error FLW 1052 "swapMaster failed on $name"
  }
  return 1
}

proc touch_nets {inst} {
  global touched_nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# same footprint, so no wire changes
# the split leaf of the register block: strobe_seen's clock pin read 62.9 ps
# at TT against 60
change_cell eco_clock_split_219948 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL
# the register write strobe's delay cell drives 16 loads at 347 ps at SS; in
# SLVT the hold of inject_slice[6] through it fell to -2 ps at FF, in LVT it
# stays positive
change_cell u_registers/hold20018 HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
routed_parasitics

# new footprints
# an HB1 delay cell drives 84 um of the broadcast at 414 ps at SS, with 190 ps
# of hold slack at FF
if {[change_cell wire19949 HB1xp67_ASAP7_75t_L BUFx4f_ASAP7_75t_L]} {
  touch_nets [db_inst wire19949]
}
# the merge's select drives 50 loads at 329 ps at SS
if {[change_cell {g_level1[2].u_merge/_2201_} AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL]} {
  touch_nets [db_inst {g_level1[2].u_merge/_2201_}]
}

# Slew misses that the ECO leaves: after its whole new route, run 20 read
# 340 ps at SS at the inputs of two buffers, each at the end of a wire of
# about 100 um from another buffer, against 320 ps; repair_design found them
# and changed nothing. Each such two-pin net gets a repeater half way along
# its routed wire; a miss on any other net stops the stage. Half way between
# the pins is not enough: in run 20 the wire from wire10700 to wire10699 ran
# 236 um round the bottom edge of slice 1, the point half way between its pins
# lay inside the slice, the repeater was legalized beside the load, and its
# input still read 327.6 ps at SS.

# The point half way along the routed wire from one point to another, in um:
# the wire's segments and vias are joined at their end points, the path from
# the driver's end to the load's end is found, and the point at half its
# length is taken. Empty if the wire does not join them.
proc route_half_way {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set edges [dict create]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    set start [$path cget -point]
    set a [list [$start getX] [$start getY]]
    while {[$itr getNextShape $shape]} {
      set point [$shape cget -point]
      set b [list [$point getX] [$point getY]]
      if {$a ne $b} {
        dict lappend edges $a $b
        dict lappend edges $b $a
      }
      set a $b
    }
  }
  # the wire's nodes nearest each pin
  set ends {}
  foreach target [list $from $to] {
    set best {}
    set best_distance 0
    foreach node [dict keys $edges] {
      set distance [expr {abs([lindex $node 0] - [lindex $target 0]) + abs([lindex $node 1] - [lindex $target 1])}]
      if {$best eq {} || $distance < $best_distance} {
        set best $node
        set best_distance $distance
      }
    }
    lappend ends $best
  }
  lassign $ends first last
  if {$first eq {} || $first eq $last} {
    return {}
  }
  # breadth first from the driver's end; the wire is a tree
  set parent [dict create $first {}]
  set queue [list $first]
  while {[llength $queue]} {
    set node [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach next [dict get $edges $node] {
      if {![dict exists $parent $next]} {
        dict set parent $next $node
        lappend queue $next
      }
    }
  }
  if {![dict exists $parent $last]} {
    return {}
  }
  set route [list $last]
  while {[dict get $parent [lindex $route 0]] ne {}} {
    set route [linsert $route 0 [dict get $parent [lindex $route 0]]]
  }
  set length 0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    incr length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set left [expr {$length / 2.0}]
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set step [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    if {$step >= $left} {
      set share [expr {$left / $step}]
      set x [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}]
      set y [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {double($length) / $dbu}]]
    }
    set left [expr {$left - $step}]
  }
  return {}
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
# A miss on a net of several loads gets its driver one drive strength larger,
# of the same function and flavour. In the release run the ECO's new routes
# left the select of slice 4's broadcast at 321.4 ps on ten loads.
proc larger_cell {master} {
  if {![regexp {^(.+)x([0-9]+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $master -> base size suffix flavour]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[regexp "^${base}x(\[0-9\]+)(\[a-z\]*)_ASAP7_75t_$flavour\$" $name -> other other_suffix]
        && $other > $size && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other $name]
    }
  }
  return [lindex $best 1]
}

set repeaters 0
set resized_drivers {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set pin [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $driver] == 1 && [llength $pin] > 1 && ![llength [get_ports -quiet -of_objects $net]]} {
    set driver_cell [get_cells -of_objects $driver]
    set driver_name [get_full_name $driver_cell]
    if {$driver_name in $resized_drivers} {
      continue
    }
    set master [get_property $driver_cell ref_name]
    set larger [larger_cell $master]
    if {$larger eq "" || ![change_cell $driver_name $master $larger]} {
      utl::error FLW 1069 "slew miss at $pin_name on a net of [llength $pin] loads, and its driver $driver_name ($master) has no larger size"
    }
    touch_nets [db_inst $driver_name]
    lappend resized_drivers $driver_name
    utl::info FLW 1070 "slew miss at $pin_name on a net of [llength $pin] loads: $driver_name from $master to $larger"
    continue
  }
  if {[llength $driver] != 1 || [llength $pin] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
    utl::error FLW 1065 "slew miss at $pin_name on a net that is not one driver and one load"
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
  set half_way [route_half_way [sta::sta_to_db_net $net] [list $driver_x $driver_y] [list $load_x $load_y]]
  if {$half_way eq {}} {
    utl::error FLW 1067 "slew miss at $pin_name: its routed wire does not join its driver to its load"
  }
  lassign $half_way x y length
  set location [list $x $y]
  utl::info FLW 1068 "slew miss at $pin_name: routed wire of [format %.1f $length] um"
  insert_buffer -net $net -load_pins $pin -buffer_cell BUFx6f_ASAP7_75t_L -location $location \
    -buffer_name repair_slew_$repeaters -net_name repair_slew_${repeaters}_net
  utl::info FLW 1066 "slew miss at $pin_name: repeater repair_slew_$repeaters at $location"
  incr repeaters
}

# Port registers of the host output stage arrive 63.8 ps after the mean of
# the clk port registers at FF, against 55.6, while SS sits 22 ps after its
# mean. One of the leaf's four delay buffers goes (15 ps at FF, 25 at SS).
set delay_buffer [db_inst clkbuf_leaf_delay_2]
if {$delay_buffer eq "NULL" || [[$delay_buffer getMaster] getName] ne "BUFx4_ASAP7_75t_L"} {
  utl::error FLW 1053 "clkbuf_leaf_delay_2 is not the leaf's delay buffer"
}
set feed [[$delay_buffer findITerm A] getNet]
set leaf [[$delay_buffer findITerm Y] getNet]
$feed setDoNotTouch 0
$leaf setDoNotTouch 0
foreach iterm [$leaf getITerms] {
  if {[$iterm getInst] ne $delay_buffer} {
    $iterm disconnect
    $iterm connect $feed
  }
}
odb::dbInst_destroy $delay_buffer
odb::dbNet_destroy $leaf
$feed setDoNotTouch 1
dict set touched_nets [$feed getName] 1
utl::info FLW 1054 "clkbuf_leaf_delay_2 removed, its loads on [$feed getName]"

# Hold: every endpoint under the target at either corner gets a chain of
# delay cells on the latest pin of its path whose setup slack at the slow
# corner takes the chain's delay and a margin. A chain is counted with the
# cells' least delays at each corner and checked against setup with their most,
# as read in run 15's reports.
set hold_target 4.0
set setup_margin 30.0
set slow_cell HB4xp67_ASAP7_75t_R
set fine_cell BUFx2_ASAP7_75t_R
set least_fast [dict create $slow_cell 36.0 $fine_cell 10.5]
set least_slow [dict create $slow_cell 85.0 $fine_cell 20.0]
set most_slow [dict create $slow_cell 115.0 $fine_cell 34.0]

proc chain_cells {fast_need slow_need} {
  global slow_cell fine_cell least_fast least_slow
  set slow_count [expr {max(0, int(floor(max($fast_need / [dict get $least_fast $slow_cell],
    $slow_need / [dict get $least_slow $slow_cell]))))}]
  set fast_rest [expr {$fast_need - $slow_count * [dict get $least_fast $slow_cell]}]
  set slow_rest [expr {$slow_need - $slow_count * [dict get $least_slow $slow_cell]}]
  set fine_count [expr {max(0, int(ceil(max($fast_rest / [dict get $least_fast $fine_cell],
    $slow_rest / [dict get $least_slow $fine_cell]))))}]
  return [concat [lrepeat $slow_count $slow_cell] [lrepeat $fine_count $fine_cell]]
}

set chains 0
proc add_chain {endpoint cells site} {
  global chains dbu
  set pin [get_pins $site]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set step 0
  foreach cell $cells {
    set new [insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell -location $location \
      -buffer_name repair_hold_${chains}_$step -net_name repair_hold_${chains}_${step}_net]
    touch_nets [sta::sta_to_db_inst $new]
    incr step
  }
  incr chains
}

proc chain_delay {cells} {
  global most_slow
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [dict get $most_slow $cell]}]
  }
  return $delay
}

# read after the changes above
set hold_paths {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 500 -endpoint_path_count 1] {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      lappend pins [get_full_name $pin]
    }
  }
  lappend hold_paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] [lreverse $pins]]
}
set own_chains 0
foreach item $hold_paths {
  lassign $item endpoint hold_slack pins
  set need [expr {$hold_target - $hold_slack}]
  set cells [chain_cells $need $need]
  set needed [expr {[chain_delay $cells] + $setup_margin}]
  set site ""
  foreach pin_name $pins {
    if {[get_property [get_pins $pin_name] slack_max] >= $needed} {
      set site $pin_name
      break
    }
  }
  if {$site eq ""} {
    utl::warn FLW 1055 "$endpoint: hold [format %.1f $hold_slack] ps, no pin of its path has [format %.1f $needed] ps of setup slack"
    continue
  }
  add_chain $endpoint $cells $site
  utl::info FLW 1056 "$endpoint: hold [format %.1f $hold_slack] ps, [llength $cells] cells at $site"
  incr own_chains
}
utl::info FLW 1057 "$own_chains hold chains"

# only new and resized cells move
set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq $master} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr moved
    touch_nets $inst
  }
}
utl::info FLW 1058 "$moved new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net at a changed cell is routed again
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1059 "[dict size $touched_nets] nets routed again"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt -verbose 1
check_antennas
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  utl::error FLW 1060 "unrouted nets after the repair"
}
orfs_write_db $::env(REPAIR_OUTPUT)
