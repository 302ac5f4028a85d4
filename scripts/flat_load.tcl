foreach name {FLAT_CORNER FLAT_LIBS FLAT_SLICE_NETLIST FLAT_SLICE_SPEF FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_REPORT} {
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

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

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

