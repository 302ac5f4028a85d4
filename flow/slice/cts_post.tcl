# each regfile clock pin joins the nearest leaf that clocks registers of its own net
set block [ord::get_db_block]
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin net_name registers
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {!$found} {
    utl::error FLW 963 "$inst_name/$pin has no shape"
  }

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
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 964 "no leaf of $net_name found for $inst_name/$pin"
  }
  $iterm connect $best
  utl::info FLW 965 [format "%s/%s on %s, %.1f um from its driver" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
