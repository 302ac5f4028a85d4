# Second revision of the slice as netlist edits on the first revision's routed
# database: the replay drop of the check stage and the bypass, the write enable
# that a replayed bypass clears, and the sts_replay register and output. The
# logic is built from the spare cells of flow/common/spares.tcl, which stay
# where they are, except the bypass's replay compare, whose new cells are the
# only ones that the legalizer places.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

set ::touched [dict create]
set ::added {}
set dbu [$block getDbUnitsPerMicron]

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1101 "no net $name"
  }
  return $net
}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# the net on a pin, and the pin moved to another net
proc move_pin {inst_name pin net_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1102 "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  touch $net
}

# A spare takes its inputs from existing nets and drives a new one. Its inputs
# are tied to spare_low and its output is open, so each is checked first. Once
# taken it is logic like any other cell and loses its dont_touch.
proc use_spare {name master inputs output} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    utl::error FLW 1103 "$name is not a spare $master"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ne "spare_low"} {
      utl::error FLW 1104 "spare $name is in use at [[$iterm getMTerm] getName]"
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      utl::error FLW 1104 "spare $name is in use at [[$iterm getMTerm] getName]"
    }
  }
  $inst setDoNotTouch 0
  foreach {pin net_name} $inputs {
    net_named $net_name
    move_pin $name $pin $net_name
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      move_pin $name [$mterm getName] $output
    }
  }
}

# A new cell near a point, on the supplies, for legalizing into the room that
# the filler cells around that point leave
proc add_cell {name master point inputs output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1112 "cannot add $name of $master"
  }
  lappend ::added $inst
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  foreach {pin net_name} $inputs {
    net_named $net_name
    move_pin $name $pin $net_name
  }
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      move_pin $name [$mterm getName] $output
    }
  }
}

# replay in the check stage: the stored mask after correction (copy or side
# word) at the beat's plane, in an open or closed slot of the same tag
use_spare spare_48 AO22x1_ASAP7_75t_R {A1 u_check/_0649_ A2 u_check/_0111_ B1 u_check/_0653_ B2 u_check/_0651_} \
  u_check/plane_seen_low
use_spare spare_49 AO22x1_ASAP7_75t_R {A1 u_check/_0681_ A2 u_check/_0111_ B1 u_check/_0776_ B2 u_check/_0651_} \
  u_check/plane_seen_high
use_spare spare_38 OR2x2_ASAP7_75t_R {A u_check/plane_seen_high B u_check/_0350_} u_check/plane_seen_high_select
use_spare spare_52 OAI21x1_ASAP7_75t_R {A1 u_check/plane_seen_low A2 u_check/_0679_ B u_check/plane_seen_high_select} \
  u_check/plane_unseen
use_spare spare_34 AND2x2_ASAP7_75t_R {A u_check/_0761_ B u_check/_0764_} u_check/state_idle
use_spare spare_39 OR2x2_ASAP7_75t_R {A u_check/state_idle B u_check/plane_unseen} u_check/replay_unseen
use_spare spare_0 NAND2x1_ASAP7_75t_R {A u_check/_0559_ B u_check/_0349_} u_check/replay_untagged
use_spare spare_12 NOR2x1_ASAP7_75t_R {A u_check/replay_untagged B u_check/replay_unseen} u_check/do_replay

# A replayed fold does not enter, and a replay is not late. The open and slot
# state terms come from the buffered copy of do_open and from decodes off the
# check stage's longest path (open, fold, frees): spares' wires on that path's
# own nets left check_bypass_held 8.7 ps short at SS.
use_spare spare_1 NAND2x1_ASAP7_75t_R {A u_check/_0560_ B u_check/plane_unseen} u_check/fold_seen_n
use_spare spare_35 AND2x2_ASAP7_75t_R {A u_check/net3657 B u_check/fold_seen_n} u_check/no_entry
move_pin u_check/_1903_ A1 u_check/no_entry
use_spare spare_13 NOR2x1_ASAP7_75t_R {A u_check/_0766_ B u_check/do_replay} check_late_counted
move_pin _3533_ A check_late_counted

# Replay at the bypass: the mask of stage 4 at the bypassed beat's plane. The
# bypass plane arrives late and the operand entry select is on the slice's
# longest path, so this part is new cells beside the plane's drivers and the
# entry select, in low threshold voltage, rather than spares 35 um away (built
# from spares it missed setup at SS by 228 ps).
set near [list [expr {round(33.5 * $dbu)}] [expr {round(46.0 * $dbu)}]]
add_cell bypass_plane_low_inverter INVx2_ASAP7_75t_SL $near {A {bypass_plane\[0\]}} bypass_plane_low_clear
add_cell bypass_plane_high_inverter INVx2_ASAP7_75t_SL $near {A {bypass_plane\[1\]}} bypass_plane_high_clear
add_cell bypass_seen_low_gate AOI22x1_ASAP7_75t_SL $near \
  {A1 {stage_mask\[12\]} A2 bypass_plane_low_clear B1 {stage_mask\[13\]} B2 {bypass_plane\[0\]}} bypass_unseen_low
add_cell bypass_seen_high_gate AOI22x1_ASAP7_75t_SL $near \
  {A1 {stage_mask\[14\]} A2 bypass_plane_low_clear B1 {stage_mask\[15\]} B2 {bypass_plane\[0\]}} bypass_unseen_high
add_cell bypass_replay_gate OAI22x1_ASAP7_75t_SL $near \
  {A1 bypass_plane_high_clear A2 bypass_unseen_high B1 {bypass_plane\[1\]} B2 bypass_unseen_low} bypass_replay

# the replayed bypass selects no operand entry, so it folds -0.0
add_cell bypass_fold_gate NOR2x2_ASAP7_75t_SL $near {A _1113_ B bypass_replay} bypass_fold
foreach inst {_2550_ _2551_ _2552_ _2553_ _2554_ _2555_ _2556_ _2557_} {
  move_pin $inst A1 bypass_fold
}

# stage 1 takes the replay as its error bit; stage 4 then writes nothing
add_cell bypass_replay_taken_gate NAND2x1_ASAP7_75t_R $near {A bypass B bypass_replay} bypass_replay_taken_n
use_spare spare_16 NOR2x1_ASAP7_75t_R {A _1463_ B bypass_replay_taken_n} bypass_replay_load
use_spare spare_41 OR2x2_ASAP7_75t_R {A _1828_ B bypass_replay_load} stage_error_load
move_pin _3585_ B stage_error_load

use_spare spare_7 NAND2x1_ASAP7_75t_R {A {stage_error\[4\]} B _0296_} replay_at_write_n
net_named write_enable
move_pin _2614_ Y write_enable_stage
use_spare spare_33 AND2x2_ASAP7_75t_R {A write_enable_stage B replay_at_write_n} write_enable

# sts_replay register: a spare scan flop, already on a clk leaf and in a chain,
# so its clock, SE and SI stay; it holds the pulse's complement on QN
use_spare spare_5 NAND2x1_ASAP7_75t_R {A _1797_ B u_check/do_replay} replay_check_consumed_n
use_spare spare_40 OR2x2_ASAP7_75t_R {A reset B bypass_replay_taken_n} replay_bypass_taken_n
use_spare spare_6 NAND2x1_ASAP7_75t_R {A replay_check_consumed_n B replay_bypass_taken_n} sts_replay_next
move_pin spare_56 D sts_replay_next
use_spare spare_26 INVx1_ASAP7_75t_R {A spare_56_scan_qn} sts_replay

# the port at the place that the floorplan kept for it on the west edge, an
# M4 pin of the same size as its neighbours
set property [odb::dbDoubleProperty_find $block reserved_west_pin_y]
if {$property eq "NULL"} {
  utl::error FLW 1105 "no reserved_west_pin_y on the block"
}
set centre [expr {round([$property getValue] * $dbu)}]
set neighbour [lindex [[$block findBTerm sts_late] getBPins] 0]
set neighbour_box [lindex [$neighbour getBoxes] 0]
set half_height [expr {([$neighbour_box yMax] - [$neighbour_box yMin]) / 2}]
set layer [[$neighbour_box getTechLayer] getName]
set port [odb::dbBTerm_create [net_named sts_replay] sts_replay]
$port setIoType OUTPUT
$port setSigType SIGNAL
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin [$neighbour_box getTechLayer] [$neighbour_box xMin] [expr {$centre - $half_height}] \
  [$neighbour_box xMax] [expr {$centre + $half_height}]
$pin setPlacementStatus PLACED
utl::info FLW 1106 [format "sts_replay on %s at (%.3f, %.3f) um" $layer [expr {[$neighbour_box xMin] / double($dbu)}] \
  [expr {$centre / double($dbu)}]]

# Only the new cells move: the filler cells within 3 um of them go, every other
# cell is locked for the legalizer, and the rows are filled again after it.
set room [expr {3 * $dbu}]
set boxes {}
foreach inst $::added {
  lassign [$inst getLocation] x y
  lappend boxes [list [expr {$x - $room}] [expr {$y - $room}] [expr {$x + $room}] [expr {$y + $room}]]
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $::added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $::added {
  lassign [$inst getLocation] x y
  utl::info FLW 1113 [format "%s %s at (%.3f, %.3f) um" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
filler_placement $::env(FILL_CELLS)
utl::info FLW 1114 "$removed filler cells taken out for [llength $::added] new cells"

# every net whose pins changed is routed again; spare_low loses the pins of the
# spares taken
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1107 "[dict size $::touched] nets routed again: [lsort [dict keys $::touched]]"
global_route -end_incremental -allow_congestion

# The detailed router takes every routed net again, which took over 13 GB and
# most of an hour on this block. Every other net is therefore held as a special
# net, whose wires are fixed shapes to the router. The router clears the wires
# of special nets, so each held net's own wire is detached for the route and
# attached again after it, and compared. Held nets lose their global-route
# guides, which the router would take as nets to route.
proc hold_net {net} {
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  set wire [$net getWire]
  $wire detach
  $net setSpecial
  return $wire
}

proc wire_digest {wire} {
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

set held {}
set wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  dict set wires [$net getName] [wire_digest [$net getWire]]
  lappend held $net [hold_net $net]
}
utl::info FLW 1109 "[expr {[llength $held] / 2}] nets held"

# The router's write-back of pin access stopped with signal 11 on the access
# points that the first revision's route had left on the pins, so those go
# first and the router makes them again.
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$arguments

set changed 0
foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    utl::warn FLW 1110 "held net [$net getName] has a wire of the route"
    incr changed
    continue
  }
  $wire attach $net
  if {[wire_digest $wire] ne [dict get $wires [$net getName]]} {
    utl::warn FLW 1110 "held net [$net getName] changed in the route"
    incr changed
  }
}
if {$changed} {
  orfs_write_db $::env(REPORTS_DIR)/eco_held_changed.odb
  utl::error FLW 1111 "$changed held nets changed in the route, database in $::env(REPORTS_DIR)/eco_held_changed.odb"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 1108 "unrouted nets after the ECO"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
