read_db $::env(ODB_FILE)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# standard cells only: macros, taps and filler cells aside
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL  no standard cells in $::env(ODB_FILE)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= 32.0 ? "PASS" : "FAIL"}]
puts [format "%s  SLVT %d of %d cells, %.1f%% (at most 32)" $verdict $slvt $cells $share]
exit [expr {$verdict eq "FAIL"}]
