if {![info exists ::env(FLAT_REFERENCE)]} {
  puts "FAIL  FLAT_REFERENCE is not set"
  exit 1
}
source [file join [file dirname [info script]] flat_load.tcl]

set failures 0
set out [open $::env(FLAT_REPORT) w]
puts $out "mode $::env(FLAT_MODE)"
puts $out "corner $::env(FLAT_CORNER)"
puts $out "unannotated_drivers $unannotated"
puts $out "unconnected_drivers $floating"
if {$unannotated > 0} {
  puts "FAIL  $unannotated drivers without parasitics"
  incr failures
}
foreach {kind side} {setup max hold min} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $out [format "%s_wns_ps %.1f" $kind $wns]
  puts $out [format "%s_tns_ps %.1f" $kind $tns]
  puts $out "${kind}_violations [sta::endpoint_violation_count $side]"
  set verdict [expr {$wns >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s  %s %s %s worst slack %.1f ps" $verdict $::env(FLAT_MODE) $::env(FLAT_CORNER) $kind $wns]
  incr failures [expr {$wns < 0}]
}

# the same slacks between registers alone, beside the figures above, which decide
foreach {kind side} {setup max hold min} {
  set count 0
  set worst ""
  foreach path [find_timing_paths -path_delay $side -from [all_registers -clock_pins] -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[[get_property $path endpoint] is_top_level_port]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  puts $out "${kind}_register_violations $count"
  if {$count} {
    puts $out [format "%s_register_wns_ps %.1f" $kind $worst]
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  puts $out "reference_pin $clock $label"
  puts $out [format "reference_off_ps %s %.2f" $clock [expr {$::flat_reference_off($clock) * 1e12}]]
}
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 -fields {input_pins slew cap}
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 -fields {input_pins slew cap}
report_check_types -max_slew -max_capacitance -violators
exit [expr {$failures > 0}]
