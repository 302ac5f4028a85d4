set ::tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set ::delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::clock_cell_index 0
set ::clock_cell_prefix ""

proc clock_buffer {master prefix x y input} {
  set block [ord::get_db_block]
  set name ${::clock_cell_prefix}${prefix}_$::clock_cell_index
  incr ::clock_cell_index
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# the tree nodes below a clock net: buffers and clock gates
proc clock_nodes {net} {
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [$inst findITerm Y]
    } elseif {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {[$output getNet] ne "NULL"} {
      lappend nodes [list $iterm [$output getNet]]
    }
  }
  return $nodes
}

# smallest lateness, against the target, of the leaves below a net
proc leaf_room {net} {
  set room 1e9
  if {[dict exists $::leaf_room [$net getName]]} {
    set room [dict get $::leaf_room [$net getName]]
  }
  foreach node [clock_nodes $net] {
    set room [expr {min($room, [leaf_room [lindex $node 1]])}]
  }
  return $room
}

# delay buffers ahead of each node, as high in the tree as its leaves allow
proc delay_subtree {net added} {
  set count 0
  foreach node [clock_nodes $net] {
    lassign $node input output
    set room [expr {[leaf_room $output] - $added}]
    set buffers [expr {$room >= 1e8 ? 0 : int($room / $::leaf_step)}]
    if {$buffers > 0} {
      lassign [$input getAvgXY] found x y
      $input disconnect
      set chain $net
      for {set index 0} {$index < $buffers} {incr index} {
        set chain [clock_buffer $::delay_master clkbuf_leaf_delay $x $y $chain]
      }
      $input connect $chain
      incr count $buffers
    }
    incr count [delay_subtree $output [expr {$added + $buffers * $::leaf_step}]]
  }
  return $count
}


# insertion delay of the slices' registers at SS, halfway between the slow
# view's shortest and longest clock-tree paths
proc view_insertion {} {
  set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *joiner_slice_slow.lib]
  set file [open $view]
  set text [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    utl::error FLW 987 "no time unit of 1ps or 1ns in $view"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set values {}
  set tree_arc {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"}
  foreach kind {min max} {
    if {![regexp [string map [list KIND $kind] $tree_arc] $text -> value]} {
      utl::error FLW 984 "no $kind clock-tree-path arc in $view"
    }
    lappend values [expr {$value * $scale}]
  }
  return [mean $values]
}

# mean clock arrival on each leaf net, a slice's registers counted at its clock
# pin plus the view's insertion delay
proc leaf_latencies {clocks insertion} {
  set arrivals {}
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set latency [clock_arrival $pin]
      if {[[[$iterm getInst] getMaster] getName] eq "joiner_slice"} {
        set latency [expr {$latency + $insertion}]
      }
      dict lappend arrivals [[$iterm getNet] getName] $latency
    }
  }
  set latencies {}
  dict for {name values} $arrivals {
    dict set latencies $name [mean $values]
  }
  return $latencies
}

# every leaf brought to within one step of the latest
proc balance_leaves {clocks latencies} {
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set ::leaf_room {}
  dict for {name latency} $latencies {
    dict set ::leaf_room $name [expr {$target - $latency}]
  }
  set added 0
  foreach clock $clocks {
    incr added [delay_subtree [[[ord::get_db_block] findBTerm $clock] getNet] 0.0]
  }
  return $added
}
