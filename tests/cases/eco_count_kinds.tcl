# expect: cells added 1, removed 1, resized 1, moved 1, spares used 1
# one change of each kind that eco_count.tcl tells apart, on a copy of the slice
read_db $::env(ODB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc first_instance {block pattern} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 956 "no instance of $pattern"
}

# one of each counted kind
set inverter [first_instance $block INVx1_ASAP7_75t_R]
$inverter swapMaster [$db findMaster INVx2_ASAP7_75t_R]

set moved [first_instance $block NAND2x1_ASAP7_75t_R]
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + $site_width}] $y

odb::dbInst_destroy [first_instance $block NOR2x1_ASAP7_75t_R]

set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

set spare [$block findInst spare_0]
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm isInputSignal]} {
    set input $iterm
    break
  }
}
$input disconnect
$input connect [[[first_instance $block AND2x2_ASAP7_75t_R] findITerm Y] getNet]

# changes that are reported but not counted
set rewired [first_instance $block OR2x2_ASAP7_75t_R]
[$rewired findITerm A] disconnect
[$rewired findITerm A] connect [$input getNet]

set filler [first_instance $block FILLER_ASAP7_75t_R]
lassign [$filler getLocation] x y
odb::dbInst_destroy $filler
set filler [odb::dbInst_create $block [$db findMaster FILLER_ASAP7_75t_R] FILLER_eco]
$filler setLocation $x $y
$filler setPlacementStatus PLACED

set bpin [lindex [[$block findBTerm cfg_enable] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$y0 + 96}] $x1 [expr {$y1 + 96}]

set net [odb::dbNet_create $block sts_replay]
set bterm [odb::dbBTerm_create $net sts_replay]
$bterm setIoType OUTPUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {$y0 - 960}] $x1 [expr {$y1 - 960}]
$bpin setPlacementStatus PLACED

write_db $::env(CASE_ODB)
