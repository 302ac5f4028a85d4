source [file join [file dirname [info script]] .. common scan.tcl]

replace_scan_flops scan_en

# the stock sizing from CORE_UTILIZATION leaves out the scan flops and the taps,
# so the floorplan is drawn again at the same utilization and aspect ratio
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(CORE_ASPECT_RATIO)

# an endcap at both ends of every row and a tap each 25 um
set width [expr {sqrt($used_area / $utilization / $ratio)}]
for {set round 0} {$round < 4} {incr round} {
  set taps [expr {$ratio * $width / 0.27 * (2 + $width / 25.0)}]
  set width [expr {sqrt(($used_area + $taps * $tap_area) / $utilization / $ratio)}]
}

# width on 0.432 um (sites and M5 tracks), height on two rows
set core_width [expr {round($width / 0.432) * 0.432}]
set core_height [expr {round($ratio * $width / 0.54) * 0.54}]
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
utl::info FLW 910 [format "cells and macros %.1f um2, taps about %.1f um2: core %.3f x %.3f um" \
  $used_area [expr {$taps * $tap_area}] $core_width $core_height]

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# regfiles by master: data macro k holds words 2k and 2k+1, the side macro the check bits and tags
set data {}
set side {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {[regexp {data[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set data $index $inst
  } elseif {[string match *side* [$inst getName]]} {
    lappend side $inst
  } else {
    utl::error FLW 911 "regfile [$inst getName] is neither a data nor the side macro"
  }
}
if {[lsort [dict keys $data]] ne {0 1 2 3} || [llength $side] != 1} {
  utl::error FLW 912 "expected data macros 0 to 3 and one side macro, found [dict keys $data] and [llength $side]"
}

# two columns against the east and west edges with the pins facing the logic, so
# the west column is mirrored; data 0 and 1 (lanes 0 to 3) stand in the west
# column, data 2 and 3 beside them in the east column, and the side macro below
# data 2, next to the check logic at the south
set macro_width [expr {[[[dict get $data 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $data 0] getMaster] getHeight] / double($dbu)}]
set pitch [expr {$macro_height + 2 * $halo_y}]
set stack_bottom [expr {$core_bottom + round(($core_top - $core_bottom - 3 * $macro_height - 4 * $halo_y) / 2 / 0.27) * 0.27}]
set west_x $core_left
set east_x [expr {$core_right - $macro_width}]

set columns [list \
  [lindex $side 0] $east_x 0 R0 \
  [dict get $data 2] $east_x 1 R0 \
  [dict get $data 3] $east_x 2 R0 \
  [dict get $data 0] $west_x 1 MY \
  [dict get $data 1] $west_x 2 MY]
foreach {inst x slot orient} $columns {
  set y [expr {$stack_bottom + $slot * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# room for hold buffers beside the pins, kept free of logic during global placement
set room $::env(HOLD_BUFFER_ROOM)
foreach {inst x slot orient} $columns {
  set box [$inst getBBox]
  if {$orient eq "MY"} {
    set left [expr {[$box xMax] + round($halo_x * $dbu)}]
    set right [expr {$left + round($room * $dbu)}]
  } else {
    set right [expr {[$box xMin] - round($halo_x * $dbu)}]
    set left [expr {$right - round($room * $dbu)}]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}

# pins: crossbar side and the clock at the south, egress at the north, control on
# the west below the west column
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}
set centre [expr {($core_left + $core_right) / 2}]
set_io_pin_constraint -pin_names [port_names in_*] -region bottom:*
set_io_pin_constraint -pin_names clk -region [format "bottom:%.3f-%.3f" [expr {$centre - 0.5}] [expr {$centre + 0.5}]]
set_io_pin_constraint -pin_names [port_names out_*] -region top:*

# one place on the west edge, on an M4 track, stays free for a later status pin (sts_replay)
set west_free_top [expr {$stack_bottom + $pitch - $halo_y}]
set reserved [expr {0.012 + floor(($west_free_top - 1.0 - 0.012) / 0.048) * 0.048}]
odb::dbDoubleProperty_create $block reserved_west_pin_y $reserved
set_io_pin_constraint -pin_names [port_names {rst_n cfg_* sts_* scan_*}] \
  -region [format "left:%.3f-%.3f" [expr {$core_bottom + 1.0}] [expr {$reserved - 0.5}]]
