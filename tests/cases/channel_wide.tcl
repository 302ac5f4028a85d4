# expect: FAIL  channel u_slice_2 to u_slice_3
# the fourth slice moved 2.16 um east, so the channel on its west side is 14.16 um
set inst [[ord::get_db_block] findInst u_slice_3]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2160}] $y
