# expect: FAIL  SLVT
# every second LVT and RVT cell swapped to its SLVT twin, the spare cells aside
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![$inst isDoNotTouch] && [regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base] && [incr index] % 2 == 0} {
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL"} {
      $inst swapMaster $twin
    }
  }
}
