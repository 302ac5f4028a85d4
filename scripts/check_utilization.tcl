read_db $::env(ODB_FILE)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# slice: cells, taps and macros over the core, 53% within a point
if {$::env(LEVEL) eq "slice"} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  set verdict [expr {abs($utilization - 53.0) <= 1.0 ? "PASS" : "FAIL"}]
  puts [format "%s  utilization %.2f%% (53 within 1)" $verdict $utilization]
  incr failures [expr {$verdict eq "FAIL"}]
}

# top: channels between neighbouring slices, at most 12 um
if {$::env(LEVEL) eq "joiner"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "joiner_slice"} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }
  if {[llength $boxes] != 8} {
    puts "FAIL  [llength $boxes] slices, not 8"
    exit 1
  }
  set boxes [lsort -integer -index 1 $boxes]
  foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    set channel [expr {double([lindex $east 1] - [lindex $west 2]) / $dbu}]
    set verdict [expr {$channel > 0 && $channel <= 12.0 ? "PASS" : "FAIL"}]
    puts [format "%s  channel %s to %s %.3f um (at most 12)" $verdict [lindex $west 0] [lindex $east 0] $channel]
    incr failures [expr {$verdict eq "FAIL"}]
  }
}
exit [expr {$failures > 0}]
