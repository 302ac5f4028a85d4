source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
