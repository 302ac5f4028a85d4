# Threshold swaps on the routed top after the ECO: the setup misses that the
# route leaves go to a faster flavour of the same cell (R to L to SL), hold
# misses to a slower one, on the parasitics extracted from the routed wires.
# The three flavours of a cell share one layout, so no cell moves and no wire
# changes. Only data-path logic is swapped: flops, latches, clock gates and the
# clock network keep their cells, so no clock arrival moves. The database is
# read in the variant 'eco'. Extraction drops the router's patches from the
# database in memory, so this session writes only the list of swaps, and
# vt_apply.tcl applies it to the routed database as it was.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_vt_swap.spef

# A swap, by odb's swapMaster as by the resizer's replace_cell, leaves the nets
# at the cell without their extracted parasitics in this session, so they are
# read again after every round. Without that, run 21 timed its second setup
# round and every hold round on nets with no wire (-1457 ps reported after the
# swaps, against -6.0 ps read by the repair stage on the same database).
proc routed_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_vt_swap.spef
  }
}
routed_parasitics

set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)
set slvt_limit $::env(VT_SLVT_LIMIT)

proc vt_report {label} {
  utl::info FLW 1030 "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# the clock network's instances, which keep their cells
set clock_insts [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
  dict set clock_insts [get_full_name [get_cells -of_objects $pin]] 1
}

# the same cell in the next flavour, or "" where there is none
proc flavoured {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# By the timer's name, which keeps the brackets of generate blocks unescaped:
# odb's findInst with that name finds no cell in a generate block, so in run 21
# and run 22's first start no cell of the merge tree or the plane ports was
# ever swapped ("no cell left to swap" on a path of R cells).
proc db_inst {inst_name} {
  set cell [get_cells -quiet $inst_name]
  if {[llength $cell] != 1} {
    return NULL
  }
  return [sta::sta_to_db_inst $cell]
}

proc swappable {inst_name} {
  global clock_insts
  if {[dict exists $clock_insts $inst_name]} {
    return 0
  }
  set inst [db_inst $inst_name]
  if {$inst eq "NULL" || [$inst isDoNotTouch]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  return 1
}

proc swap_cell {inst_name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [db_inst $inst_name]
  if {$master eq "NULL" || $inst eq "NULL"} {
    utl::error FLW 1037 "no master $master_name or no cell $inst_name"
  }
  $inst swapMaster $master
}

proc slvt_share {} {
  global block
  set slvt 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# the instances on the paths given, each once, whose cell has a flavour in the
# direction asked
proc path_insts {paths step} {
  set found [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $found $inst_name] || ![swappable $inst_name]} {
        continue
      }
      set target [flavoured [get_property [get_cells $inst_name] ref_name] $step]
      if {$target ne ""} {
        dict set found $inst_name $target
      }
    }
  }
  return $found
}

# every cell's master before the swaps, for the list that this session writes
set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

vt_report "before the threshold swaps"
set share [slvt_share]
utl::info FLW 1031 "SLVT share [format %.2f $share]%"

# Setup: every data cell of each path under the margin goes one flavour faster,
# a round at a time, while the SLVT share stays under its limit. Paths are read
# whole before a swap, since a swap invalidates them.
#
# Paths from input ports get 20 ps more. With both corners loaded, this
# session counts the input delays from an earlier clock arrival than a session
# of one corner, as sign-off's is (739.9 ps at SS on run 22's database, against
# 755.0 ps in run 21's sign-off), and it read plane_valid[0]'s path in run 22
# at +15.7 ps where a session of SS alone read -0.9 ps.
set port_margin [expr {$setup_margin + 20.0}]
set swapped [dict create]
for {set round 1} {$round <= 6} {incr round} {
  # a search frees the paths of the one before, so each list is read whole
  # before the next search
  set count 0
  set candidates [dict create]
  foreach {from margin} [list {} $setup_margin [all_inputs -no_clocks] $port_margin] {
    if {$from eq ""} {
      set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 300 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -from $from -path_delay max -slack_max $margin -group_path_count 300 \
        -endpoint_path_count 1]
    }
    foreach path $paths {
      utl::info FLW 1042 "round $round: [get_full_name [get_property $path endpoint]] setup [format %.1f [get_property $path slack]] ps"
    }
    incr count [llength $paths]
    set candidates [dict merge $candidates [path_insts $paths 1]]
  }
  if {$count == 0} {
    break
  }
  if {[dict size $candidates] == 0} {
    utl::info FLW 1032 "round $round: $count setup paths under the margin, no cell left to swap"
    break
  }
  dict for {inst_name target} $candidates {
    if {[string match *_SL $target] && [slvt_share] >= $slvt_limit} {
      continue
    }
    if {![dict exists $swapped $inst_name]} {
      dict set swapped $inst_name [get_property [get_cells $inst_name] ref_name]
    }
    swap_cell $inst_name $target
  }
  routed_parasitics
  utl::info FLW 1033 "round $round: $count setup paths under the margin, [dict size $candidates] cells swapped faster"
}

# A faster cell that now breaks hold goes back to the cell it had, since hold
# misses at the top cost buffers, and buffers cost a new route.
set reverted 0
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 300 -endpoint_path_count 1]
set on_hold [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    dict set on_hold [get_full_name [get_cells -of_objects $pin]] 1
  }
}
dict for {inst_name master} $swapped {
  if {[dict exists $on_hold $inst_name]} {
    swap_cell $inst_name $master
    incr reverted
  }
}
routed_parasitics
utl::info FLW 1034 "[dict size $swapped] cells swapped faster for setup, $reverted of them back for hold"

# Hold: data cells of each path under the hold margin go one flavour slower,
# where the setup slack through them stays over the setup margin plus 10 ps.
set slowed 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 300 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set candidates [path_insts $paths -1]
  set changed 0
  dict for {inst_name target} $candidates {
    set cell [get_cells $inst_name]
    set setup_slack inf
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack < $setup_slack} {
        set setup_slack $slack
      }
    }
    if {$setup_slack < $setup_margin + 10.0} {
      continue
    }
    swap_cell $inst_name $target
    incr changed
  }
  routed_parasitics
  incr slowed $changed
  utl::info FLW 1035 "round $round: [llength $paths] hold paths under the margin, $changed cells swapped slower"
  if {$changed == 0} {
    break
  }
}

vt_report "after the threshold swaps"
utl::info FLW 1036 "SLVT share [format %.2f [slvt_share]]%, $slowed cells swapped slower for hold"

set list [open $::env(VT_SWAPS) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] ne [[$inst getMaster] getName]} {
    puts $list "$name\t[[$inst getMaster] getName]"
    incr count
  }
}
close $list
utl::info FLW 1038 "$count cells in $::env(VT_SWAPS)"
