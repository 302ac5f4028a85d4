source [file join [file dirname [info script]] clock_balance.tcl]

# Repair takes the long clock nets for data wires. It put BUFx12f and BUFx16f
# wire buffers on the clk input and on the tree's upper branches (75 ps a
# stage at global route), so the tree's nets stay as the tree builder and the
# balance left them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch true
  }
}

source [file join [file dirname [info script]] .. common post_cts.tcl]
