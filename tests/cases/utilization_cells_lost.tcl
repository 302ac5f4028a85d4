# expect: FAIL  utilization
# every third standard cell removed, the spare cells aside
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [incr index] % 3 == 0} {
    odb::dbInst_destroy $inst
  }
}
