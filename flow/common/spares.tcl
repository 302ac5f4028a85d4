# Spare cells for a later functional change: gates with their inputs tied low and
# their outputs open, set dont_touch, and scan flops on the clock, whose tree and
# chains take them like any other flop. They are placed in a block beside the
# logic that the change is expected to touch, found by instance name.
proc place_spares {anchor gates flops clock_port enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $anchor [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    utl::error FLW 940 "no placed instance matches $anchor"
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $tie_master spare_tie]
  set low [odb::dbNet_create $block spare_low]
  [$tie findITerm L] connect $low
  [$tie findITerm VDD] connect [$block findNet VDD]
  [$tie findITerm VSS] connect [$block findNet VSS]
  $tie setLocation $centre_x $centre_y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set clock [[$block findBTerm $clock_port] getNet]
  set enable [[$block findBTerm $enable_port] getNet]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set step [expr {2 * $dbu}]
  set index 0
  foreach {master_name count} [concat $gates [list SDFHx1_ASAP7_75t_R $flops]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 941 "no master $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK { [$inst findITerm CLK] connect $clock }
          SE { [$inst findITerm SE] connect $enable }
          SI { }
          default { [$inst findITerm [$mterm getName]] connect $low }
        }
      }
      # global_connect passes over dont_touch cells, so their supplies are joined here
      foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
          POWER { [$inst findITerm [$mterm getName]] connect [$block findNet VDD] }
          GROUND { [$inst findITerm [$mterm getName]] connect [$block findNet VSS] }
        }
      }
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      # eight to a row, a row apart, around the anchor's centre
      set column [expr {$index % 8 - 4}]
      set line [expr {$index / 8 - 2}]
      $inst setLocation [expr {$centre_x + $column * $step}] [expr {$centre_y + $line * $row_height}]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 942 [format "%d spare cells beside %s at (%.1f, %.1f) um" $index $anchor \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
}
