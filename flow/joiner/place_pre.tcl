set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "joiner_slice" && [regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}

# Each slice's select is fenced below the slice's data pins. Left to the placer,
# all eight stood beside the crossbar at the die's centre, so 276 selected bits
# a slice crossed the south strip and each grant fanned out over 330 um.
set fence_height [expr {round(12.0 * $dbu)}]
set fence_gap [expr {round(1.08 * $dbu)}]
set fence_side [expr {round(6.0 * $dbu)}]
set fenced 0
set ::select_boxes {}
dict for {index slice} $slices {
  set xs {}
  foreach iterm [$slice getITerms] {
    if {[regexp {^in_(data|seq|plane|valid)} [[$iterm getMTerm] getName]]} {
      lappend xs [lindex [$iterm getAvgXY] 1]
    }
  }
  if {![llength $xs]} {
    utl::error FLW 993 "[$slice getName] has no data input pins"
  }
  set x0 [expr {(([tcl::mathfunc::min {*}$xs] - $fence_side) / $site_width) * $site_width}]
  set x1 [expr {(([tcl::mathfunc::max {*}$xs] + $fence_side) / $site_width) * $site_width}]
  set y1 [expr {$row_origin + (([[$slice getBBox] yMin] - $fence_gap - $row_origin) / $row_height) * $row_height}]
  set y0 [expr {$y1 - ($fence_height / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block select_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  dict set ::select_boxes $index [list $x0 $y0 $x1 $y1]
  set group [odb::dbGroup_create $region select_$index]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp "^g_slice\\\\?\\\[$index\\\\?\\\]\[./\]u_select\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 994 "no cells of slice $index's select found"
  }
  incr fenced $count
}
utl::info FLW 995 "$fenced select cells fenced below their slices"

# The register stage of each slice (configuration, reset and status registers)
# is held at the south end of the slice's west channel during global placement.
# A slice blocks M1 to M6, so a wire from the west strip to a register level
# with the slice's pins went down and round the slices in the south strip, at
# twice the length that placement estimated. From the channel's south end the
# wires run straight along the south strip and straight up the channel.
set core [$block getCoreArea]
set gap [expr {round(1.08 * $dbu)}]
set ::slice_port_cells {}
dict for {index slice} $slices {
  set box [$slice getBBox]
  if {$index == 0} {
    set west [$core xMin]
  } else {
    set west [[[dict get $slices [expr {$index - 1}]] getBBox] xMax]
  }
  set east [$box xMin]
  set fence [dict get $::select_boxes $index]
  if {[lindex $fence 0] < $east} {
    utl::error FLW 990 "the select fence of [$slice getName] reaches into its west channel"
  }
  set top [expr {$row_origin + (([$box yMin] - $gap - $row_origin) / $row_height - 1) * $row_height}]
  set x_start [expr {(($east - $gap) / $site_width) * $site_width}]
  set x $x_start
  set y $top
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp "^g_slice\\\\?\\\[$index\\\\?\\\]\[./\]u_port\[./\](cfg_|slice_rst_n|event_)" [$inst getName]]} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    if {$x - $width < $west + $gap} {
      set x $x_start
      set y [expr {$y - $row_height}]
    }
    set x [expr {$x - (($width + $site_width - 1) / $site_width) * $site_width}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::slice_port_cells [$inst getName]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 991 "no register stage found for [$slice getName]"
  }
}
utl::info FLW 992 "[llength $::slice_port_cells] cells of the slices' register stages held at the south ends of their west channels"

# The scan pins of slices 1 to 7 are reached through a buffer at the south end
# of the slice's west channel, for the same reason. Slice 0's face the west strip.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::scan_repeaters {}
dict for {index slice} $slices {
  if {$index == 0} {
    continue
  }
  set box [$slice getBBox]
  set west [[[dict get $slices [expr {$index - 1}]] getBBox] xMax]
  set x_start [expr {(([$box xMin] - $gap) / $site_width) * $site_width}]
  set x $x_start
  set y [expr {$row_origin + (([$box yMin] - $gap - $row_origin) / $row_height - 5) * $row_height}]
  foreach iterm [$slice getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^scan_(in|out)\[([0-9]+)\]$} $pin -> direction bit]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 1000 "[$slice getName]/$pin is not connected"
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_${direction}_repeater_${index}_$bit"]
    set inner [odb::dbNet_create $block "scan_${direction}_repeater_${index}_${bit}_net"]
    $iterm disconnect
    $iterm connect $inner
    if {$direction eq "in"} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set width [$buffer_master getWidth]
    if {$x - $width < $west + $gap} {
      set x $x_start
      set y [expr {$y - $row_height}]
    }
    set x [expr {$x - (($width + $site_width - 1) / $site_width) * $site_width}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend ::scan_repeaters [$buffer getName]
  }
}
if {[llength $::scan_repeaters] != 56} {
  utl::error FLW 1001 "expected 56 scan pins on slices 1 to 7, found [llength $::scan_repeaters]"
}
utl::info FLW 1002 "[llength $::scan_repeaters] scan pins of slices 1 to 7 buffered at the south ends of their west channels"

source [file join [file dirname [info script]] broadcast.tcl]
