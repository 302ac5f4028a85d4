source [file join [file dirname [info script]] clock_balance.tcl]

# the tree's nets are kept from the repairs after the balance
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch true
  }
}

source [file join [file dirname [info script]] .. common post_cts.tcl]

# clock leaves balanced again on global-route parasitics
source [file join [file dirname [info script]] clock_route.tcl]
