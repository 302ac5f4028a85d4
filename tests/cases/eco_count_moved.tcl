# expect: FAIL  eco cells
# one more standard cell than the level's limit moved right by one site
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set moved 0
foreach inst [$block getInsts] {
  if {$moved == $::env(CASE_CELLS)} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $site_width}] $y
  incr moved
}
if {$moved != $::env(CASE_CELLS)} {
  utl::error FLW 954 "only $moved standard cells to move"
}
utl::info FLW 955 "$moved cells moved by [expr {$site_width / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(CASE_ODB)
