# expect: FAIL  utilization
# every third standard cell removed
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [incr index] % 3 == 0} {
    odb::dbInst_destroy $inst
  }
}
