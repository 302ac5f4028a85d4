# Each regfile gets a clock buffer of its own beside its pins, fed from the
# net above the nearest leaf that clocks registers of the same clock. Hung on
# the leaf itself, the long wire and the pins slowed the leaf's registers'
# clock to 89 ps of slew, over the limit of 60.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin net_name registers
  dict lappend macros $inst_name [list $pin $net_name $registers]
}

set index 0
dict for {inst_name pins} $macros {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin net_name registers
  lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 963 "$inst_name/$pin has no shape"
  }

  # the nearest leaf driver among the registers' leaves
  set best ""
  set best_distance 0
  array unset seen
  foreach register $registers {
    lassign $register register_name register_pin
    set leaf [[[$block findInst $register_name] findITerm $register_pin] getNet]
    if {$leaf eq "NULL" || [info exists seen($leaf)]} {
      continue
    }
    set seen($leaf) 1
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "no leaf of $net_name found for $inst_name"
  }

  # a copy of the leaf buffer, on the same input net, in the room beside the pins
  set leaf_buffer [$best getInst]
  set master [$leaf_buffer getMaster]
  set input [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_regfile_$index]
  set net [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  set box [$inst getBBox]
  set gap [expr {round(1.3 * $dbu)}]
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set x [expr {[$box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 965 [format "%s clocked by %s from %s, whose leaf %s is %.1f um away" $inst_name \
    [$buffer getName] [$input getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
