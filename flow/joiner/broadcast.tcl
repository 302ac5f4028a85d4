# The crossbar's 1,088 beat bits each reach the selects of all eight slices.
# Left to placement's repair, their buffers stood in the 12 um band of the
# select fences, where the router found too few horizontal tracks and took
# the wires down into the strip and back (twice the estimated length, 600 to
# 700 ps of slew at global route). Each bit is given a trunk of its own here:
# one buffer below each slice's select, chained outwards from the die's centre,
# with the trunks stacked over the lower part of the south strip.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]

# beat bits: driven from the crossbar, read by every slice's select
set trunks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set driver $name
    } elseif {[regexp {^g_slice\\?\[([0-7])\\?\][./]u_select[./]} $name -> index]} {
      dict lappend loads $index $iterm
    }
  }
  if {[string match u_crossbar* $driver] && [dict size $loads] == 8} {
    lappend trunks [list [$net getName] $net $loads]
  }
}
if {[llength $trunks] != 1088} {
  utl::error FLW 997 "expected 1088 beat bits from the crossbar to all selects, found [llength $trunks]"
}
set trunks [lsort -dictionary -index 0 $trunks]

# slices west and east of the centre, each list starting next to it
set west_slices {}
set east_slices {}
foreach index [lsort -integer [dict keys $::select_boxes]] {
  set box [dict get $::select_boxes $index]
  set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {$middle < $centre} {
    set west_slices [linsert $west_slices 0 $index]
  } else {
    lappend east_slices $index
  }
}

# 40 trunks a level, levels five rows apart below the fences
set per_level 40
set pitch_x [expr {11 * $site_width}]
set pitch_y [expr {5 * $row_height}]
set fence_bottom [lindex [dict get $::select_boxes 0] 1]
set top_level [expr {$fence_bottom - 2 * $row_height}]

set ::broadcast_cells {}
set bit 0
foreach trunk $trunks {
  lassign $trunk name net loads
  set y [expr {$top_level - ($bit / $per_level) * $pitch_y}]
  set offset [expr {($bit % $per_level - $per_level / 2) * $pitch_x}]
  foreach side [list $west_slices $east_slices] {
    set upstream $net
    foreach index $side {
      set box [dict get $::select_boxes $index]
      set x [expr {(([lindex $box 0] + [lindex $box 2]) / 2 + $offset) / $site_width * $site_width}]
      set buffer [odb::dbInst_create $block $buffer_master "broadcast_${bit}_$index"]
      set output [odb::dbNet_create $block "broadcast_${bit}_${index}_net"]
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $output
      foreach iterm [dict get $loads $index] {
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus FIRM
      lappend ::broadcast_cells [$buffer getName]
      set upstream $output
    }
  }
  incr bit
}
global_connect
utl::info FLW 998 "[llength $::broadcast_cells] trunk buffers for $bit beat bits, [expr {($bit + $per_level - 1) / $per_level}] levels"
