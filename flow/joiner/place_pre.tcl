# The configuration and reset registers of each slice's register stage are
# placed in the slice's west channel, level with the pins that they drive, and
# held there through global placement, so that the long wire from the west
# strip has a whole cycle and the slice's input budget only a short one. The
# status registers feed counters in the west strip, so the placer keeps them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_origin [lindex [$row getOrigin] 1]
set gap [expr {round(2.0 * $dbu)}]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "joiner_slice" && [regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}

# the slice pins on a net of the instance, straight or through one cell
proc slice_pin_rows {inst slice} {
  set rows {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $slice} {
        lappend rows [lindex [$other getAvgXY] 2]
      } elseif {$owner ne $inst && ![[$owner getMaster] isSequential] && [llength [$owner getITerms]] <= 4} {
        foreach hop [$owner getITerms] {
          set hop_net [$hop getNet]
          if {$hop_net eq "NULL" || $hop_net eq $net} {
            continue
          }
          foreach far [$hop_net getITerms] {
            if {[$far getInst] eq $slice} {
              lappend rows [lindex [$far getAvgXY] 2]
            }
          }
        }
      }
    }
  }
  return $rows
}

set ::slice_port_cells {}
set moved 0
dict for {index slice} $slices {
  set edge [[$slice getBBox] xMin]
  array unset taken
  foreach inst [$block getInsts] {
    if {![regexp "^g_slice\\\\?\\\[$index\\\\?\\\]\[./\]u_port\[./\](cfg_|slice_rst_n)" [$inst getName]]} {
      continue
    }
    set rows [slice_pin_rows $inst $slice]
    if {![llength $rows]} {
      utl::warn FLW 990 "[$inst getName] reaches no pin of [$slice getName], left to the placer"
      continue
    }
    set y [expr {[tcl::mathop::+ {*}$rows] / [llength $rows]}]
    set y [expr {$row_origin + round(double($y - $row_origin) / $row_height) * $row_height}]
    set width [[$inst getMaster] getWidth]
    set x [expr {(($edge - $gap - $width) / $site_width) * $site_width}]
    while {[info exists taken($x,$y)]} {
      set x [expr {$x - ((3 * $width / 2) / $site_width + 1) * $site_width}]
    }
    set taken($x,$y) 1
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::slice_port_cells [$inst getName]
    incr moved
  }
}
if {$moved == 0} {
  utl::error FLW 991 "no slice register stage found"
}
utl::info FLW 992 "$moved cells of the slices' register stages held in their west channels"

# Each slice's select is fenced below the slice's data pins. Left to the placer,
# all eight stood beside the crossbar at the die's centre, so 276 selected bits
# a slice crossed the south strip and each grant fanned out over 330 um.
set fence_height [expr {round(12.0 * $dbu)}]
set fence_gap [expr {round(1.08 * $dbu)}]
set fence_side [expr {round(6.0 * $dbu)}]
set fenced 0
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
