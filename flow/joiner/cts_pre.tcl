# the clock inputs go back to the tree builder
foreach port {clk aclk} {
  [[[ord::get_db_block] findBTerm $port] getNet] setDoNotTouch false
}

# The tree builder puts the slices' clock pins in one group with the clock
# gates and pads the whole register tree to that group's latency (over 900 ps at
# SS). The slice pins are taken off the clock here and get a tree of their own,
# balanced against the registers, once the register tree is built.
set block [ord::get_db_block]
set ::slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "joiner_slice"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 980 "[$inst getName]/clk is on no net"
  }
  lappend ::slice_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
if {[llength $::slice_clock_pins] != 8} {
  utl::error FLW 981 "expected 8 slice clock pins, found [llength $::slice_clock_pins]"
}
utl::info FLW 982 "[llength $::slice_clock_pins] slice clock pins held out of the tree"
