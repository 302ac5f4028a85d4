set slice [[ord::get_db] findMaster joiner_slice]
if {$slice eq "NULL"} {
  utl::error FLW 920 "no joiner_slice master: the slice's abstract is missing"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_width [expr {[$slice getWidth] / double($dbu)}]
set slice_height [expr {[$slice getHeight] / double($dbu)}]

# the row of slices between the west, south and north strips
set core_width [expr {$::env(WEST_STRIP) + 8 * $slice_width + 7 * $::env(SLICE_CHANNEL)}]
set core_height [expr {$::env(SOUTH_STRIP) + $slice_height + $::env(NORTH_STRIP)}]

# width on 0.432 um (sites and M5 tracks), height on two rows
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set margin $::env(CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 921 "slice $slice_width x $slice_height um: die $::env(DIE_AREA)"
