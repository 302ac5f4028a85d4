# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, so in shift mode every register behind a gate would go without a clock.
# The scan enable's case is therefore set on the scan flops' SE pins and on the
# slices' views instead of the port, and the gates' test enables stay free,
# where the gates pass the clock as they do in shift.
rename ::set_case_analysis ::flat_set_case_analysis
proc ::set_case_analysis {value pins} {
  if {[lmap object $pins {get_full_name $object}] ne "scan_en" || ![llength [get_ports -quiet scan_en]]} {
    return [::flat_set_case_analysis $value $pins]
  }
  set selects {}
  foreach cell [all_registers -cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
      lappend selects [get_pins [get_full_name $cell]/SE]
    }
  }
  foreach slice [get_cells -quiet -filter "ref_name == joiner_slice" *] {
    set pin [get_pins -quiet [get_full_name $slice]/scan_en]
    if {[llength $pin] && [get_property $pin is_hierarchical] == 0} {
      lappend selects $pin
    }
  }
  if {![llength $selects]} {
    error "no scan flop to hold in shift"
  }
  set ::flat_shift_selects [llength $selects]
  ::flat_set_case_analysis $value $selects
}
