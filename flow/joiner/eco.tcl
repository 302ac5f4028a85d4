# The last setup, hold and slew misses are repaired on the routed top, against
# its extracted parasitics, since the estimates of global routing read the
# long scan and status wires up to 85 ps short. The hook runs in the finishing
# stage's first step, and writes the repaired top with new global routes as the
# input of the flow's route stage in a variant of its own (eco.mk).
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics, as the final report reads them
proc eco_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc eco_report {label} {
  utl::info FLW 1010 "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}

# Estimates from placement first, which the extracted parasitics then replace
# on every routed net, so that the nets that the edits make or change get
# placement estimates. With the extracted parasitics alone, the clock-slew split
# ahead of a merge level's spare gate moved the registers behind it by 21.8 ps
# at SS in this session; with the estimates made first, by 68.4 ps, as the
# extracted result of run 18 showed (68.2 ps).
estimate_parasitics -placement
eco_parasitics 5_eco_before
eco_report "before the ECO"

# Hold across the hierarchy, read before the edits: the list of
# scripts/flat_holds.tcl (endpoint, slack at FF, slack at SS, candidate pins),
# and this session's own hold slack at each of its endpoints at each corner.
# The edits below change the top's side of those paths, the clock-slew splits
# most (one put 73.5 ps at SS ahead of a merge level's spare gate in run 18),
# and this session's own timing of the same paths moves by the same amount,
# so the list's slacks are carried over by that difference.
if {![file exists $::env(ECO_FLAT_HOLDS)]} {
  utl::error FLW 1018 "no hold list across the hierarchy at $::env(ECO_FLAT_HOLDS)"
}
set list [open $::env(ECO_FLAT_HOLDS)]
set flat_holds {}
# the first pin of the top's cells on each listed path, with its setup slack
set flat_branches [dict create]
foreach line [split [string trim [read $list]] "\n"] {
  if {$line ne ""} {
    set item {}
    set branches {}
    foreach field [split $line \t] {
      if {[string match "branch *" $field]} {
        lappend branches [lrange [split $field " "] 1 2]
      } else {
        lappend item $field
      }
    }
    lappend flat_holds $item
    dict set flat_branches [lindex $item 0] $branches
  }
}
close $list

# through each branch of the listed paths, the first pin of the top's own
# cells that a slice's output drives, or, without branches, through the
# earliest site, so that the same paths are compared before and after,
# whichever is the worst at the endpoint. Through the D pin alone, run 21
# compared the top's own worst path, which the ECO's own hold repair had
# mended, and 146 endpoints at SS that the ECO's clock splits had moved by up
# to 67 ps got no chain.
proc own_hold_slacks {item branches corner} {
  set name [lindex $item 0]
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  # an endpoint inside a slice (a path from an input port into it) is timed
  # here at the slice's input pins
  if {![llength $object] && [regexp {^(u_slice_[0-9]+)/} $name -> slice]} {
    set object [get_pins -quiet $slice/* -filter "direction == input"]
  }
  set throughs {}
  foreach branch $branches {
    lappend throughs [lindex $branch 0]
  }
  if {![llength $throughs]} {
    lappend throughs [lindex [split [lindex $item end] " "] 0]
  }
  set slacks {}
  foreach through $throughs {
    set first [get_pins -quiet $through]
    if {![llength $object] || [llength $first] != 1} {
      utl::error FLW 1022 "$name of the hold list, or $through on its paths, is not in the top"
    }
    set paths [find_timing_paths -through $first -to $object -path_delay min -corner $corner]
    if {![llength $paths]} {
      utl::error FLW 1023 "no hold path to $name through [get_full_name $first] at $corner"
    }
    lappend slacks [get_property [lindex $paths 0] slack]
  }
  return $slacks
}

# the listed slack moved by the least change through any of those pins
proc carried_slack {listed before after} {
  set change {}
  foreach old $before new $after {
    set step [expr {$new - $old}]
    if {$change eq {} || $step < $change} {
      set change $step
    }
  }
  return [format %.1f [expr {$listed + $change}]]
}

# an endpoint whose paths under the list's window share no pin of the top's
# cells gets no chain, and is named if it is listed under the target
set own_before [dict create]
set flat_bare 0
set sited {}
foreach item $flat_holds {
  if {[llength $item] < 4} {
    if {min([lindex $item 1], [lindex $item 2]) < $::env(ECO_FLAT_HOLD_TARGET)} {
      utl::warn FLW 1025 "[lindex $item 0]: hold [lindex $item 1] ps at FF, [lindex $item 2] ps at SS across the hierarchy, its paths share no pin of the top's cells"
      incr flat_bare
    }
    continue
  }
  lappend sited $item
  set branches [dict get $flat_branches [lindex $item 0]]
  dict set own_before [lindex $item 0] [list [own_hold_slacks $item $branches fast] [own_hold_slacks $item $branches slow]]
}
set flat_holds $sited
utl::info FLW 1024 "[llength $flat_holds] endpoints in the hold list across the hierarchy"

# cells as routed, so that only new and resized cells are legalized
set routed_masters [dict create]
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# routing layers as in global route, which the finishing stage doesn't set
set layers $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock M5-$::env(ECO_TOP_LAYER)

remove_fillers
global_route -start_incremental -allow_congestion

# Setup paths that take a signal after two or more buffers in series of one
# buffer tree: the load on the path moves to a buffer of its own on the tree's
# first buffer. In run 21 the head clock gate of merge level 1 (slice 5's side)
# took out_valid after four buffers, of which three in series drove 53 to 65
# loads each (362 ps at SS), and missed setup by 7.9 ps at sign-off. The
# paths are read before the clock-slew splits, whose new nets are timed on
# placement estimates: after them, the same gate's path read over 20 ps, since
# its clock slew and so its setup time came out short.
set tree_slack $::env(ECO_TREE_SLACK)
set tree_paths [find_timing_paths -path_delay max -slack_max $tree_slack -group_path_count 100 -endpoint_path_count 1]

proc tree_buffer {pin} {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    return 0
  }
  set name [get_full_name $cell]
  return [expr {[regexp {^BUFx} [get_property $cell ref_name]] && ![string match *hold* $name]
    && ![string match *clock* $name]}]
}

proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set tree_moves [dict create]
foreach path $tree_paths {
  set run 0
  set root {}
  set root_arrival 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set buffer [tree_buffer $pin]
    if {[get_property $pin direction] eq "output"} {
      if {$buffer} {
        if {$run == 0} {
          set root $pin
          set root_arrival [get_property $point arrival]
        }
        incr run
      } else {
        set run 0
      }
      continue
    }
    if {$buffer} {
      continue
    }
    if {$run >= 2} {
      dict set tree_moves [get_full_name $pin] [list $root [expr {[get_property $point arrival] - $root_arrival}] \
        [get_property $path slack]]
    }
    set run 0
  }
}

# Leaves whose far registers miss the clock slew limit get a buffer for their
# far end, ahead of the timing repair that absorbs its delay. The limit holds at
# the typical corner and is read here at SS, where slews are longer.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
set late_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    dict set late_sinks [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set split 0
set dbu [$block getDbUnitsPerMicron]
foreach net_name [dict keys $late_sinks] {
  set net [get_nets $net_name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::warn FLW 1014 "$net_name has no single driving pin and is left as it is"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set sinks {}
  set nearest_late inf
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend sinks [list $pin $x $y $distance]
    if {[get_property $pin slew_max] > $clock_slew_limit && $distance < $nearest_late} {
      set nearest_late $distance
    }
  }

  # The sinks as far from the driver as the nearest late one, less a fifth, go
  # to a buffer half way out, which halves the wire that each part drives.
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign $sink pin x y distance
    if {$distance >= 0.8 * $nearest_late} {
      lappend loads $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set count [llength $loads]
  set location [list [expr {($driver_x + $sum_x / $count) / 2.0 / $dbu}] [expr {($driver_y + $sum_y / $count) / 2.0 / $dbu}]]

  # the tree's nets are dont_touch from the tree stage on
  unset_dont_touch $net
  insert_buffer -net $net -load_pins $loads -buffer_cell $::env(ECO_CLOCK_BUFFER) -location $location \
    -buffer_name eco_clock_split_$split -net_name eco_clock_split_${split}_net
  set_dont_touch [list $net [get_nets eco_clock_split_${split}_net]]
  utl::info FLW 1012 "$count sinks of $net_name moved to eco_clock_split_$split at $location"
  incr split
}

# Each move is counted at 2 ps a um of new wire from the tree's first buffer,
# and is made only where the buffers that it passes by take 50 ps more. A
# repeated route takes about 1.2 ps a um at SS (scan_in[25] to slice 6 in
# run 21: 722 ps over 600 um), so a long route stays on its repeaters. The
# moves are made after the clock-slew splits: insert_buffer after these edits
# stopped on EST-0104 (inconsistent parasitics state).
set tree_count 0
dict for {load_name item} $tree_moves {
  lassign $item root gain slack
  set load [get_pins $load_name]
  lassign [pin_location $root] root_x root_y
  lassign [pin_location $load] load_x load_y
  set distance [expr {abs($load_x - $root_x) + abs($load_y - $root_y)}]
  if {$gain < 2.0 * $distance + 50.0} {
    utl::info FLW 1028 "$load_name: setup [format %.1f $slack] ps, [format %.1f $gain] ps after [get_full_name $root] at [format %.1f $distance] um, left on its tree"
    continue
  }
  set root_net [get_nets -of_objects $root]
  set load_net [get_nets -of_objects $load]
  set name eco_tree_$tree_count
  make_instance $name [lindex [get_lib_cells */$::env(ECO_TREE_BUFFER)] 0]
  set tree_net [make_net ${name}_net]
  disconnect_pin $load_net $load
  connect_pin $tree_net $load
  connect_pin $root_net [get_pins $name/A]
  connect_pin $tree_net [get_pins $name/Y]
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {int($root_x * $dbu)}] [expr {int($root_y * $dbu)}]
  $inst setPlacementStatus PLACED
  utl::info FLW 1029 "$load_name: setup [format %.1f $slack] ps, [format %.1f $gain] ps after [get_full_name $root], moved to $name at [format %.1f $distance] um"
  incr tree_count
}
utl::info FLW 1044 "$tree_count loads moved to the first buffer of their tree"

# A path from an input port into a slice reads up to 21 ps worse across the
# hierarchy than with the slice's view: scan_in[30] into slice 7, over 700 um
# of BUFx3 repeaters, read +1.1 ps at the top's sign-off and -20.0 ps in flat
# timing (run 22, SS). The repeaters on such paths under ECO_PORT_SLACK are
# made stronger. The list is read whole before any cell changes.
set port_repeaters [dict create]
set slice_inputs [get_pins -quiet -of_objects [get_cells -filter "ref_name == joiner_slice" *] -filter "direction == input"]
foreach path [find_timing_paths -path_delay max -from [all_inputs] -to $slice_inputs -slack_max $::env(ECO_PORT_SLACK) \
    -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match BUFx* [get_property $inst ref_name]] && ![string match *hold* $name]} {
      dict set port_repeaters $name [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
    }
  }
}
foreach name [dict keys $port_repeaters] {
  lassign [dict get $port_repeaters $name] port slack
  set inst [get_cells $name]
  set old_master [get_property $inst ref_name]
  if {$old_master ne $::env(ECO_PORT_BUFFER)} {
    replace_cell $inst [lindex [get_lib_cells */$::env(ECO_PORT_BUFFER)] 0]
    utl::info FLW 1046 "$name on the path from $port ([format %.1f $slack] ps): $old_master to $::env(ECO_PORT_BUFFER)"
  }
}
utl::info FLW 1047 "[dict size $port_repeaters] repeaters on paths from input ports into the slices"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin 5 -skip_pin_swap -max_buffer_percent 1 -verbose
# Held to 1% of the instances, as after global route; what is left stays
# listed. The setup margin is for the new nets, which are timed here on
# placement estimates: in run 21 this repair put delay cells on three
# plane_valid paths, which then missed setup by 1.0 to 5.6 ps at sign-off
# with 42 ps or more of hold slack at FF.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 1 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 1013 "hold repair on the routed top stopped at its limit of 1% of the instances"
}

# The repair stops gaining on a few endpoints behind aclk to clk crossings,
# where the aclk tree's delay buffers arrive up to 170 ps early at FF. Those D
# pins get a chain of buffers for the hold slack less 5 ps, each counted at
# 12 ps at FF, while their setup slack allows 40 ps a buffer at SS and 60 ps
# more for the new routes: in run 13 a chain counted at 30 ps a buffer and
# 20 ps of margin took u_reset.pin_rst_n from 244.7 ps of setup slack to
# -23.2 ps at sign-off. The paths are read before any edit or slack query,
# since either invalidates them.
set hold_left {}
foreach path [find_timing_paths -path_delay min -slack_max 3 -group_path_count 200 -endpoint_path_count 1] {
  lappend hold_left [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set hold_chains 0
foreach item $hold_left {
  lassign $item pin_name hold_slack
  set setup_slack [get_property [get_pins $pin_name] slack_max]
  set count [expr {int(ceil((5.0 - $hold_slack) / 12.0))}]
  if {$setup_slack < 40.0 * $count + 60.0} {
    utl::warn FLW 1015 "$pin_name: hold [format %.1f $hold_slack] ps, setup [format %.1f $setup_slack] ps, no chain"
    continue
  }
  set pin [get_pins $pin_name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $::env(ECO_HOLD_BUFFER) \
      -location $location -buffer_name eco_hold_${hold_chains}_$step -net_name eco_hold_${hold_chains}_${step}_net
  }
  utl::info FLW 1016 "$pin_name: hold [format %.1f $hold_slack] ps, setup [format %.1f $setup_slack] ps, $count buffers"
  incr hold_chains
}
utl::info FLW 1017 "$hold_chains hold chains"

# Hold across the hierarchy. The slice's timing view carries one arc for each
# output, its longest path, so this session times hold from the slices'
# outputs up to 220 ps late, while inside a slice the shortest path to an
# output can start at a register clocked about 90 ps earlier than the top's
# register that takes it (423.0 against 512.8 ps at FF in run 18). Timing across the hierarchy of the routed top, both
# levels' netlists and parasitics at FF and at SS (scripts/flat_holds.tcl, as
# this stage's first step), lists every endpoint under the target at either
# corner, with the setup slack at SS of each input pin of the top's own cells
# that every one of its paths under the window passes at both corners (up to
# 50 paths read for each). Each gets a chain of delay cells on the latest of those pins
# whose setup slack takes the chain's largest delay at SS and a margin for the
# new routes. The cells are counted with their least delays at each corner and
# their most at SS, as read in run 15's reports (HB4xp67 36 ps at FF and 85 to
# 115 ps at SS, BUFx2 10.5 ps and 20 to 34 ps, both RVT).
set flat_target $::env(ECO_FLAT_HOLD_TARGET)
set flat_setup_margin 30.0
# the hook runs inside a procedure, so the procedures' own data is global
set ::flat_slow_cell HB4xp67_ASAP7_75t_R
set ::flat_fine_cell BUFx2_ASAP7_75t_R
set ::flat_least_fast [dict create $::flat_slow_cell 36.0 $::flat_fine_cell 10.5]
set ::flat_least_slow [dict create $::flat_slow_cell 85.0 $::flat_fine_cell 20.0]
set ::flat_most_slow [dict create $::flat_slow_cell 115.0 $::flat_fine_cell 34.0]

proc flat_chain_cells {fast_need slow_need} {
  set slow_cell $::flat_slow_cell
  set fine_cell $::flat_fine_cell
  set least_fast $::flat_least_fast
  set least_slow $::flat_least_slow
  set slow_count [expr {max(0, int(floor(max($fast_need / [dict get $least_fast $slow_cell],
    $slow_need / [dict get $least_slow $slow_cell]))))}]
  set fast_rest [expr {$fast_need - $slow_count * [dict get $least_fast $slow_cell]}]
  set slow_rest [expr {$slow_need - $slow_count * [dict get $least_slow $slow_cell]}]
  set fine_count [expr {max(0, int(ceil(max($fast_rest / [dict get $least_fast $fine_cell],
    $slow_rest / [dict get $least_slow $fine_cell]))))}]
  return [concat [lrepeat $slow_count $slow_cell] [lrepeat $fine_count $fine_cell]]
}

# least delay of a chain at one corner
proc flat_chain_least {cells corner} {
  set least [expr {$corner eq "fast" ? $::flat_least_fast : $::flat_least_slow}]
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [dict get $least $cell]}]
  }
  return $delay
}

proc flat_chain_delay {cells} {
  set delay 0.0
  foreach cell $cells {
    set delay [expr {$delay + [dict get $::flat_most_slow $cell]}]
  }
  return $delay
}

set flat_chains 0
set flat_cells 0
set flat_chained [dict create]
set flat_left $flat_bare
# the slacks carried over, read before any edit of this section
set carried {}
foreach fields $flat_holds {
  lassign $fields endpoint listed_fast listed_slow
  lassign [dict get $own_before $endpoint] before_fast before_slow
  set branches [dict get $flat_branches $endpoint]
  set fast_slack [carried_slack $listed_fast $before_fast [own_hold_slacks $fields $branches fast]]
  set slow_slack [carried_slack $listed_slow $before_slow [own_hold_slacks $fields $branches slow]]
  lappend carried [list $fields $fast_slack $slow_slack]
}
foreach item $carried {
  lassign $item fields fast_slack slow_slack
  set endpoint [lindex $fields 0]
  set cells [flat_chain_cells [expr {$flat_target - $fast_slack}] [expr {$flat_target - $slow_slack}]]
  if {[llength $cells] == 0} {
    continue
  }
  set needed [expr {[flat_chain_delay $cells] + $flat_setup_margin}]
  set site ""
  set site_setup [dict create]
  foreach candidate [lrange $fields 3 end] {
    lassign [split $candidate " "] name setup_slack
    if {$setup_slack >= $needed && [llength [get_pins -quiet $name]] == 1} {
      set site $name
      dict set site_setup $name $setup_slack
      break
    }
  }

  # no common site: a chain on each branch, if every branch takes one
  set sites $site
  if {$site eq ""} {
    set branches [dict get $flat_branches $endpoint]
    foreach branch $branches {
      lassign $branch name setup_slack
      if {$setup_slack < $needed || [llength [get_pins -quiet $name]] != 1} {
        set branches {}
        break
      }
    }
    set sites {}
    foreach branch $branches {
      lappend sites [lindex $branch 0]
      dict set site_setup {*}$branch
    }
  }
  if {![llength $sites]} {
    utl::warn FLW 1019 "$endpoint: hold $fast_slack ps at FF, $slow_slack ps at SS across the hierarchy, no pin of its path has [format %.1f $needed] ps of setup slack"
    incr flat_left
    continue
  }

  # A pin that an earlier endpoint's chain already delays gets only the cells
  # that this endpoint needs beyond that chain. In run 22 the branch pin of
  # g_level1[3]'s spare_data[226] kept an earlier chain of two BUFx2, where it
  # needed four cells, and missed hold by 0.2 ps at FF.
  foreach chain_site $sites {
    set chain_cells $cells
    if {[dict exists $flat_chained $chain_site]} {
      set earlier [dict get $flat_chained $chain_site]
      set chain_cells [flat_chain_cells [expr {$flat_target - $fast_slack - [flat_chain_least $earlier fast]}] \
        [expr {$flat_target - $slow_slack - [flat_chain_least $earlier slow]}]]
      if {![llength $chain_cells]} {
        utl::info FLW 1027 "$endpoint: $chain_site already has a chain of [llength $earlier] cells"
        continue
      }
      set total [expr {[flat_chain_delay [concat $earlier $chain_cells]] + $flat_setup_margin}]
      if {[dict get $site_setup $chain_site] < $total} {
        utl::warn FLW 1045 "$endpoint: $chain_site has a chain of [llength $earlier] cells, and its setup slack takes no more"
        incr flat_left
        continue
      }
      utl::info FLW 1043 "$endpoint: $chain_site has a chain of [llength $earlier] cells and gets [llength $chain_cells] more"
    }
    dict lappend flat_chained $chain_site {*}$chain_cells
    set pin [get_pins $chain_site]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set step 0
    foreach cell $chain_cells {
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell -location $location \
        -buffer_name eco_flat_hold_${flat_chains}_$step -net_name eco_flat_hold_${flat_chains}_${step}_net
      incr step
    }
    incr flat_chains
    incr flat_cells [llength $chain_cells]
  }
  if {$site ne ""} {
    utl::info FLW 1020 "$endpoint: hold $fast_slack ps at FF, $slow_slack ps at SS across the hierarchy, [llength $cells] cells at $site"
  } else {
    utl::info FLW 1026 "$endpoint: hold $fast_slack ps at FF, $slow_slack ps at SS across the hierarchy, [llength $cells] cells on each of [llength $sites] branches: [join $sites {, }]"
  }
}
utl::info FLW 1021 "$flat_chains hold chains across the hierarchy, $flat_cells cells, $flat_left endpoints left"

set moved 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed_masters $name]
      && [dict get $routed_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $routed_masters $name] || [dict get $routed_masters $name] ne [[$inst getMaster] getName]} {
    incr moved
  }
}
utl::info FLW 1011 "$moved new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A detailed route over the old wires of nets whose pins changed broke off on
# a disconnected wire (signal 11 after checkConnectivity on scan_out[20]), so
# every signal wire goes. A detailed route of the whole top in this session
# reported no violations, yet sign-off read corner spacing on M2 to M5 and wires
# missing from the GDS (run 13), while the flow's own route stage had been
# clean; so this stage ends at new global routes, made as the flow's global
# route makes them (pin access, then the whole top), and the flow's own route
# stage takes the database from there.
global_route -end_incremental -allow_congestion
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt {*}$::env(ECO_GLOBAL_ROUTE_ARGS) \
  -resistance_aware
estimate_parasitics -global_routing
eco_report "after the ECO's edits, on global-route estimates"

file mkdir $::env(ECO_RESULTS_DIR)
orfs_write_db $::env(ECO_RESULTS_DIR)/5_1_grt.odb
