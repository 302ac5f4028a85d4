# The tree builder would give the regfiles a macro tree of their own, clocked
# well apart from the registers that feed and read them. Their clock pins are
# taken off the clock before the tree is built and hung on its leaves after.
set block [ord::get_db_block]
set ::regfile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 960 "[$inst getName]/$pin is on no net"
    }

    # flops on the same clock net, whose leaves the pin will share; a clock
    # gate's leaf comes earlier by the gate and its subtree, so gates are left out
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && [$sink isInputSignal]} {
        lappend registers [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
      }
    }
    if {![llength $registers]} {
      utl::error FLW 961 "no register shares the clock net [$net getName] of [$inst getName]/$pin"
    }
    lappend ::regfile_clock_pins [list [$inst getName] $pin [$net getName] $registers]
    $iterm disconnect
  }
}
utl::info FLW 962 "[llength $::regfile_clock_pins] regfile clock pins held out of the tree"
