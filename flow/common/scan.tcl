proc scan_master_for {master_name} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_${flavour}"
}

# every DFFHQN becomes the SDFH of the same drive and flavour, which has the same
# CLK, D and QN; until the chains are stitched, SI takes the flop's own QN, which
# loads QN as a chain will and changes nothing while scan_en is low
proc replace_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 901 "scan enable $enable_port drives no net"
  }

  set count 0
  foreach inst [$block getInsts] {
    set scan_name [scan_master_for [[$inst getMaster] getName]]
    if {$scan_name eq ""} {
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "no master $scan_name for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set module [$inst getModule]
    if {$module eq [$block getTopModule]} {
      set module NULL
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL"} {
      $module addInst $scan
    }
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    [$scan findITerm SI] connect [dict get $nets QN]
    incr count
  }
  utl::info FLW 903 "replaced $count flops by scan flops"
  return $count
}

# scan flops clocked from a port, through buffers and clock gates
proc scan_flops_of_clock {clock_port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $clock_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 905 "clock port $clock_port drives no net"
  }
  set flops {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "CLK"} {
        lappend flops $inst
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match INV* $master]} {
        utl::error FLW 906 "clock $clock_port is inverted at [$inst getName]: no chain takes a falling edge"
      }
    }
  }
  return $flops
}

# a flop that samples an input port through buffers alone, such as a reset pin register
proc scan_samples_port {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc scan_output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# the flops of one clock cut into bands of equal count from south to north, one a
# chain, and each band walked in an even number of stripes, so that every chain
# starts and ends at the west edge, where the scan pins are
#
# Within a stripe the flops behind one clock gate follow each other. The tree
# clocks gated and free registers up to 50 ps apart, and a chain that hopped
# between them by location alone needed a hold buffer on most of its links.
proc scan_order {flops chains} {
  set points {}
  set groups {}
  foreach flop $flops {
    set box [$flop getBBox]
    set clock_net [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $groups $clock_net]} {
      dict set groups $clock_net [dict size $groups]
    }
    lappend points [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [dict get $groups $clock_net]]
  }
  set points [lsort -integer -index 2 $points]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([lindex $ys end] - [lindex $ys 0])}]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set stripe [expr {max(4.0 * $row_height, sqrt(3.0 * $area / [llength $points]))}]

  set count [llength $points]
  set bands {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$count / $chains + ($chain < $count % $chains)}]
    set band [lrange $points $start [expr {$start + $size - 1}]]
    incr start $size

    set bottom [lindex $band 0 2]
    set height [expr {max(1, [lindex $band end 2] - $bottom)}]
    set stripes [expr {2 * max(1, round($height / $stripe / 2.0))}]
    # each gate's flops in a stripe are walked together, the gates in the order of
    # their mean position along the stripe's direction
    set keyed {}
    foreach point $band {
      lassign $point flop x y group
      set index [expr {min($stripes - 1, int(double($y - $bottom) / $height * $stripes))}]
      set along [expr {$index % 2 ? -$x : $x}]
      dict lappend positions [list $index $group] $along
      lappend keyed [list $flop $index $group $along]
    }
    set ranked {}
    foreach point $keyed {
      lassign $point flop index group along
      set members [dict get $positions [list $index $group]]
      set mean [expr {[tcl::mathop::+ {*}$members] / [llength $members]}]
      lappend ranked [list $flop $index $mean $along]
    }
    unset positions
    lappend bands [lmap point [lsort -integer -index 1 [lsort -real -index 2 [lsort -integer -index 3 $ranked]]] {lindex $point 0}]
  }
  return $bands
}

# chains by clock, as {clock {bit bit ...} clock {bit ...}}; each chain runs from
# scan_in[bit] to scan_out[bit], takes the place of the tie cell on scan_out[bit],
# and is written as a row of the table for the shift test
proc stitch_scan_chains {domains table} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr total
    }
  }

  set stitched 0
  set rows [list [join {chain clock scan_in scan_out length inverting first last wire_um} "\t"]]
  dict for {clock bits} $domains {
    set flops [scan_flops_of_clock $clock]
    foreach bit $bits members [scan_order $flops [llength $bits]] {
      # a chain never ends on a flop that samples a port, nor on one whose QN is a port already
      set last [expr {[llength $members] - 1}]
      for {set end $last} {$end >= 0} {incr end -1} {
        set flop [lindex $members $end]
        if {![scan_samples_port $flop] && [llength [[scan_output_net $flop] getBTerms]] == 0} {
          break
        }
      }
      if {$end < 0} {
        utl::error FLW 907 "chain $bit has no flop that may end it"
      }
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]

      set in_bterm [$block findBTerm "scan_in\[$bit\]"]
      set out_bterm [$block findBTerm "scan_out\[$bit\]"]
      if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        utl::error FLW 908 "no scan_in\[$bit\] or scan_out\[$bit\] port"
      }
      set source [$in_bterm getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block [$in_bterm getName]]
        $in_bterm connect $source
      }

      set wire 0
      set previous [$in_bterm getBBox]
      foreach flop $members {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $source
        set source [scan_output_net $flop]
        set box [$flop getBBox]
        incr wire [expr {abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
        set previous $box
      }

      # the RTL ties scan_out low: the tie cell goes, and the last flop drives the port
      set tied [$out_bterm getNet]
      if {$tied ne "NULL"} {
        $out_bterm disconnect
        foreach iterm [$tied getITerms] {
          set inst [$iterm getInst]
          if {![string match TIE* [[$inst getMaster] getName]]} {
            utl::error FLW 909 "scan_out\[$bit\] is driven by [$inst getName], not by a tie cell"
          }
          odb::dbInst_destroy $inst
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
      # the port gets a buffer of its own beside it, so that the last flop's
      # output, which may also feed logic, never drives the port straight
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$bit"]
      set port_net [odb::dbNet_create $block "scan_out_buffered_$bit"]
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $port_net
      $out_bterm connect $port_net
      set core [$block getCoreArea]
      set port_box [$out_bterm getBBox]
      set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr wire [expr {abs([[$out_bterm getBBox] xMin] - [$previous xMin]) + abs([[$out_bterm getBBox] yMin] - [$previous yMin])}]

      set length [llength $members]
      set inverting [expr {$length % 2 ? "yes" : "no"}]
      set wire_um [format %.0f [expr {double($wire) / $dbu}]]
      lappend rows [join [list $bit $clock "scan_in\[$bit\]" "scan_out\[$bit\]" $length $inverting \
        [[lindex $members 0] getName] [[lindex $members end] getName] $wire_um] "\t"]
      utl::info FLW 904 "chain $bit on $clock: $length flops, inverting $inverting, about $wire_um um, ends on [[lindex $members end] getName]"
      incr stitched $length
    }
  }

  if {$stitched != $total} {
    utl::error FLW 913 "stitched $stitched of $total scan flops: the rest have another clock"
  }
  set handle [open $table w]
  puts $handle [join $rows "\n"]
  close $handle
  utl::info FLW 914 "stitched $stitched scan flops into [expr {[llength $rows] - 1}] chains, table in $table"
}
