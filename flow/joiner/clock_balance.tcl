set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_leaves.tcl]

# a wire from a driver to a point, with a repeater every 100 um
proc clock_wire {input from_x from_y to_x to_y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set steps [expr {int(ceil($length / 100.0))}]
  set net $input
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / double($steps)}]
    set y [expr {$from_y + ($to_y - $from_y) * $step / double($steps)}]
    set net [clock_buffer $::tree_master clkbuf_slice_repeat $x $y $net]
  }
  return $net
}

# Binary tree over the pins, west to east: each node drives two halves from the
# middle of their span, a few rows below the pins.
proc slice_tree {input from_x from_y pins} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap pin $pins {lindex $pin 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set y [expr {[lindex $pins 0 2] - 3.0 * $dbu}]
  set net [clock_wire $input $from_x $from_y $x $y]
  set net [clock_buffer $::tree_master clkbuf_slice $x $y $net]
  if {[llength $pins] <= 2} {
    foreach pin $pins {
      [lindex $pin 0] connect $net
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  slice_tree $net $x $y [lrange $pins 0 $half-1]
  slice_tree $net $x $y [lrange $pins $half end]
}

# mean clock arrival at the top's own registers of one clock
proc register_latency {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "joiner_slice"} {
      continue
    }
    lappend arrivals [clock_arrival $pin]
  }
  if {![llength $arrivals]} {
    utl::error FLW 983 "no registers on $clock"
  }
  return [mean $arrivals]
}

# the slices' registers: clock pin plus the insertion delay of the slow view
proc slice_latency {insertion} {
  set arrivals {}
  foreach entry $::slice_clock_pins {
    lappend arrivals [expr {[clock_arrival [get_pins [lindex $entry 0]/clk]] + $insertion}]
  }
  return [mean $arrivals]
}

# delay buffers between a net's driver and the given loads
proc delay_loads {net loads count} {
  if {$count <= 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
  } else {
    set bterm [lindex [$net getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found x y
  }
  foreach load $loads {
    $load disconnect
  }
  set chain $net
  for {set index 0} {$index < $count} {incr index} {
    set chain [clock_buffer $::delay_master clkbuf_delay $x $y $chain]
  }
  foreach load $loads {
    $load connect $chain
  }
}

# The tree builder repairs long clock nets after it has balanced the tree, and
# those repeaters left some branches up to 200 ps later than the rest (the north
# strip's merge registers against the south strip's). Every leaf of each clock's
# register tree is brought to within one step of its latest leaf.
set ::leaf_step 25.0
source $::env(LAYER_PARASITICS_FILE)
foreach clock {clk aclk} {
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set latencies [leaf_latencies $clock 0.0]
    set early [tcl::mathfunc::min {*}[dict values $latencies]]
    set late [tcl::mathfunc::max {*}[dict values $latencies]]
    set added [balance_leaves $clock $latencies]
    utl::info FLW 975 [format "%s round %d: leaves from %.1f to %.1f ps, %d delay buffers added" \
      $clock $round $early $late $added]
    if {!$added} {
      break
    }
  }
}

# slice tree from the clock port
set clock_net [[$block findBTerm clk] getNet]
set register_loads [$clock_net getITerms]
set pins {}
foreach entry $::slice_clock_pins {
  set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  lappend pins [list $iterm $x $y]
}
set pins [lsort -real -index 1 $pins]
lassign [[lindex [$clock_net getBTerms] 0] getFirstPinLocation] found port_x port_y
slice_tree $clock_net $port_x $port_y $pins
set slice_loads {}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $register_loads $iterm] < 0} {
    lappend slice_loads $iterm
  }
}
set axi_loads [[[$block findBTerm aclk] getNet] getITerms]

set insertion [view_insertion]
utl::info FLW 985 [format "slice insertion delay %.1f ps at SS" $insertion]

# Three groups are balanced by delay buffers at their roots: the top's clk
# registers, the slices' registers, and the aclk registers, which are timed with
# clk as one clock. Buffers are only added, to the earlier groups, a little
# short of the difference each round.
source $::env(LAYER_PARASITICS_FILE)
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set latency [dict create top [register_latency clk] slices [slice_latency $insertion] axi [register_latency aclk]]
  utl::info FLW 986 [format "round %d: clk registers %.1f ps, slice registers %.1f ps, aclk registers %.1f ps" \
    $round [dict get $latency top] [dict get $latency slices] [dict get $latency axi]]
  set late [tcl::mathfunc::max {*}[dict values $latency]]
  if {$late - [tcl::mathfunc::min {*}[dict values $latency]] > 1000.0} {
    utl::error FLW 988 "groups more than 1 ns apart: the tree or the insertion delay is wrong"
  }
  set added 0
  foreach {group loads} [list top $register_loads slices $slice_loads axi $axi_loads] {
    set count [expr {int(($late - [dict get $latency $group]) / 30.0)}]
    if {$count > 0} {
      delay_loads [[lindex $loads 0] getNet] $loads $count
      incr added $count
    }
  }
  if {!$added} {
    break
  }
}
