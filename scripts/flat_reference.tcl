foreach name {FLAT_MODE FLAT_LIBS FLAT_VIEW FLAT_TOP_ODB FLAT_TOP_SPEF FLAT_SDC FLAT_REFERENCE} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(FLAT_LIBS) $::env(FLAT_VIEW) $::env(FLAT_TOP_ODB) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
}

# the top with the slice's timing view, as the top's sign-off reads it
foreach lib [list {*}$::env(FLAT_LIBS) $::env(FLAT_VIEW)] {
  read_liberty $lib
}
read_db $::env(FLAT_TOP_ODB)
read_spef $::env(FLAT_TOP_SPEF)
if {$::env(FLAT_MODE) eq "shift"} {
  source [file join [file dirname [info script]] flat_shift_case.tcl]
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# early and late clock arrival at each reference pin that the SDC chose
set out [open $::env(FLAT_REFERENCE) w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set times {}
  foreach side {min max} {
    set found ""
    dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
        set found $time
      }
    }
    if {$found eq ""} {
      puts "FAIL  no $side arrival of $clock at $label"
      exit 1
    }
    lappend times $found
  }
  puts $out "$clock $label [join $times { }]"
  puts [format "reference of %s: %s, early %.1f ps, late %.1f ps" $clock $label \
    [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times 1] * 1e12}]]
}
close $out
if {![array size ::clock_arrival::chosen]} {
  puts "FAIL  the SDC chose no reference pin"
  exit 1
}
