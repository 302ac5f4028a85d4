source [file join [file dirname [info script]] .. common scan.tcl]

replace_scan_flops scan_en

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# slices by master, in a row west to east by their index, all R0
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "joiner_slice"} {
    continue
  }
  if {![regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 922 "cannot tell the index of slice [$inst getName]"
  }
  dict set slices $index $inst
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 923 "expected slices 0 to 7, found [lsort -integer [dict keys $slices]]"
}

set slice_width [expr {[[[dict get $slices 0] getMaster] getWidth] / double($dbu)}]
set y [expr {$core_bottom + round($::env(SOUTH_STRIP) / 0.27) * 0.27}]
for {set index 0} {$index < 8} {incr index} {
  set inst [dict get $slices $index]
  set x [expr {$core_left + $::env(WEST_STRIP) + $index * ($slice_width + $::env(SLICE_CHANNEL))}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# pins: planes with the clock and reset at the centre of the south edge, host at
# the north, AXI4-Lite and scan at the west
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}
set centre [expr {($core_left + $core_right) / 2}]
set_io_pin_constraint -pin_names [port_names plane_*] -region bottom:*
set_io_pin_constraint -pin_names {clk rst_n} -region [format "bottom:%.3f-%.3f" [expr {$centre - 2}] [expr {$centre + 2}]]
set_io_pin_constraint -pin_names [port_names host_*] -region top:*
set_io_pin_constraint -pin_names [port_names {aclk aresetn axil_* scan_*}] -region left:*
