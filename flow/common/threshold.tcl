# SLVT leaks most, and the plan allows it on at most 32% of the cells; above 30%
# after placement, cells with slack to spare go back to higher thresholds, which
# leaves room for the repairs of later stages
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
utl::info FLW 940 [format "SLVT on %.1f%% of %d cells" [expr {100.0 * $slvt / $cells}] $cells]

if {$slvt > 0.30 * $cells} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -recover_power 100
  detailed_placement
  estimate_parasitics -placement
}

# the repairs leave new cells without supplies
global_connect
