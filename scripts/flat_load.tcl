foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach path [list {*}$::env(FLAT_LIBS) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) \
    $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the slice's own netlist stands in for its view, so the top links through it
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design joiner

# parasitics before the constraints, whose reference pins are chosen by the
# clock arrivals
set skipped {}
if {[info exists ::env(FLAT_CASE)]} {
  source $::env(FLAT_CASE)
}
read_spef $::env(FLAT_TOP_SPEF)
set slices [get_cells -filter "ref_name == joiner_slice" *]
if {[llength $slices] != 8} {
  puts "FAIL  expected 8 slice instances, found [llength $slices]"
  exit 1
}
foreach slice $slices {
  if {[get_full_name $slice] ni $skipped} {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}

# Port delays count from the clock pin of the register nearest the mean clock
# arrival. The top's sign-off reads the slices as timing views, so its mean
# takes the top's own registers only, and flat, the slices' registers would
# join it. Flat, the top's registers near the slices are also clocked up to
# 22 ps later than with the views (run 22 at FF), so with FLAT_REFERENCE the
# reference is the top's register whose arrival is nearest the one that the
# session of the top with its views read (scripts/flat_reference.tcl). The
# SDC's helper is defined again each time it is sourced, so it is changed
# right after.
proc flat_reference_rule {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::latencies_all] ne ""} {
    return
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [latencies_all $skip] {
      dict for {pin corners} $pins {
        set instance [sta::get_full_name [$pin instance]]
        if {[lsearch -exact $::flat_slice_names [lindex [split $instance /] 0]] < 0} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
  if {[info exists ::flat_reference]} {
    proc ::at_mean_arrival {clock} {
      lassign [::clock_arrival::measure $clock] name pins means
      if {![dict exists $::flat_reference $name]} {
        error "no reference arrival of $name in $::env(FLAT_REFERENCE)"
      }
      lassign [dict get $::flat_reference $name] label early late
      set best ""
      dict for {pin corners} $pins {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
          dict for {edge time} [::clock_arrival::edges $vertex rise $side] {
            if {[lindex $edge 0] eq $name && [lindex $edge 2] eq "rise"} {
              dict set times $side $time
            }
          }
        }
        if {[dict size $times] != 2} {
          continue
        }
        set off [expr {max(abs([dict get $times min] - $early), abs([dict get $times max] - $late))}]
        if {$best eq "" || $off < [lindex $best 0]} {
          set best [list $off $pin]
        }
      }
      if {$best eq ""} {
        error "no register of $name to match the reference arrival"
      }
      lassign $best off pin
      set ::clock_arrival::chosen($name,[sta::get_full_name $pin]) $pin
      set ::flat_reference_off($name) $off
      return [list -clock $name -reference_pin $pin]
    }
  }
}
set ::flat_slice_names {}
foreach slice [get_cells -filter "ref_name == joiner_slice" *] {
  lappend ::flat_slice_names [get_full_name $slice]
}
if {[info exists ::env(FLAT_REFERENCE)]} {
  set ::flat_reference [dict create]
  set file [open $::env(FLAT_REFERENCE)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 4} {
      puts "FAIL  unreadable line in $::env(FLAT_REFERENCE): $line"
      exit 1
    }
    dict set ::flat_reference [lindex $line 0] [lrange $line 1 end]
  }
  close $file
}
trace add execution source leave flat_reference_rule
if {$::env(FLAT_MODE) eq "shift"} {
  source [file join [file dirname [info script]] flat_shift_case.tcl]
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
trace remove execution source leave flat_reference_rule
if {[info commands ::clock_arrival::latencies_all] eq ""} {
  puts "FAIL  the SDC sourced no clock arrival helper, so its reference pins are unknown"
  exit 1
}
set_propagated_clock [all_clocks]

# every driver of a net must have its parasitics; the tree's dummy loads and
# the spare cells drive no net, so their outputs have nothing to annotate
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FAIL  no count of unannotated drivers in:\n$annotation"
  exit 1
}
set unannotated 0
set floating 0
set section ""
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set section partial
    continue
  } elseif {[string match "Found * unannotated drivers*" $line]} {
    set section whole
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $section ne "whole"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    # an input port drives the top net of its own name
    set net [get_nets -quiet $name]
  } else {
    puts "FAIL  unannotated driver $name is neither a pin nor a port"
    exit 1
  }
  if {[llength $net] && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unannotated
  } else {
    incr floating
  }
}
if {$unannotated + $floating != $listed} {
  puts "FAIL  read $unannotated unannotated and $floating unconnected drivers of $listed listed"
  exit 1
}
set unannotated [expr {$unannotated + $partial}]

