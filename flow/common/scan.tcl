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

# one chain for each bit of the scan input port, ordered by location in a
# serpentine over the rows; the scan output bits lose their present drivers
proc stitch_scan_chains {in_port out_port} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ordered [lsort -command [list scan_serpentine $row_height] $flops]

  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match "${in_port}\\\[*" [$bterm getName]]} continue
    $bterm getName
  }]]
  set chains [llength $inputs]
  set length [expr {int(ceil(double([llength $ordered]) / $chains))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set source [[$block findBTerm "${in_port}\[$chain\]"] getNet]
    foreach member $members {
      set flop [lindex $member 0]
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $source
      set source [[$flop findITerm QN] getNet]
    }
    set out_bterm [$block findBTerm "${out_port}\[$chain\]"]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    $out_bterm disconnect
    $out_bterm connect $source
  }
  utl::info FLW 904 "stitched [llength $ordered] scan flops into $chains chains"
}

proc scan_serpentine {row_height first second} {
  set first_row [expr {[lindex $first 2] / $row_height}]
  set second_row [expr {[lindex $second 2] / $row_height}]
  if {$first_row != $second_row} {
    return [expr {$first_row < $second_row ? -1 : 1}]
  }
  set direction [expr {$first_row % 2 ? -1 : 1}]
  return [expr {$direction * ([lindex $first 1] - [lindex $second 1])}]
}
