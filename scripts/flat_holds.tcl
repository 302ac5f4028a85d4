# Hold endpoints across the hierarchy for the top's ECO stage. The slice's
# timing view has one arc per output, the longest path, so the top alone times
# hold from the slices' outputs up to 220 ps late (record "Top: a repair stage
# on the routed top, and hold across the hierarchy"); the ECO takes these hold
# misses from here as well. Run at the fast corner first, then at the slow
# corner with the fast list as FLAT_HOLD_OTHER, which adds the slow slack and
# the setup slack at the slow corner of every chain site. A chain site is a pin
# of the top's own cells that every path to the endpoint under the target
# passes at both corners: in run 20 the sites came from the worst path alone,
# and the chains of g_level1[3]'s spare registers went on a merge gate's other
# input, which the slice's path does not pass.
source [file join [file dirname [info script]] flat_load.tcl]
if {$unannotated > 0} {
  puts "FAIL  $unannotated drivers without parasitics"
  exit 1
}

set target $::env(FLAT_HOLD_TARGET)

# the input pins of the top's own cells on a path, from the endpoint back
proc path_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set name [get_full_name $pin]
    if {![regexp {^u_slice_[0-9]+/} $name]} {
      lappend pins $name
    }
  }
  return [lreverse $pins]
}

# Chain sites: the pins that every hold path through a slice to the endpoint
# under the target passes, at this corner, so that a chain delays them all; an
# endpoint without such paths takes all its paths under the target. Paths that
# start in the top are left to the top's own hold repair, which sees them: on
# run 20's route, sites common to all paths left 2,000 of 2,333 endpoints only
# their D pin, and 80 endpoints whose D pin had too little setup slack got no
# chain. Up to FLAT_HOLD_PATHS distinct paths are read for each endpoint; an
# endpoint with more under the target is counted and named, since a path
# beyond them may pass none of the sites. The latest pin comes first. Each
# listed endpoint also carries the first pin of the top's cells on each of
# those paths (a branch), where the ECO chains each path on its own when no
# common site has the setup slack for a chain.
set path_limit $::env(FLAT_HOLD_PATHS)
set ::crowded {}
proc common_pins {endpoint} {
  global target path_limit
  set object [get_pins -quiet $endpoint]
  if {![llength $object]} {
    set object [get_ports -quiet $endpoint]
  }
  set all [find_timing_paths -path_delay min -to $object -slack_max $target -unique_paths_to_endpoint \
    -group_path_count $path_limit -endpoint_path_count $path_limit]
  if {[llength $all] >= $path_limit} {
    lappend ::crowded $endpoint
  }
  set paths {}
  foreach path $all {
    foreach point [get_property $path points] {
      if {[regexp {^u_slice_[0-9]+/} [get_full_name [get_property $point pin]]]} {
        lappend paths $path
        break
      }
    }
  }
  if {![llength $paths]} {
    set paths $all
  }
  set common {}
  set first 1
  foreach path $paths {
    set pins [path_pins $path]
    if {$first} {
      set common $pins
      set first 0
    } else {
      set kept {}
      foreach pin $common {
        if {$pin in $pins} {
          lappend kept $pin
        }
      }
      set common $kept
    }
  }
  # where the paths part, the first pin of the top's cells on each
  set branches {}
  foreach path $paths {
    set pins [path_pins $path]
    if {[llength $pins] && [lindex $pins end] ni $branches} {
      lappend branches [lindex $pins end]
    }
  }
  return [list [llength $all] $common $branches]
}

proc report_sites {} {
  global bare path_limit
  puts "endpoints with no pin of the top's cells common to their paths: $bare"
  puts "endpoints with $path_limit paths or more under the target, whose sites may miss a further path: [llength $::crowded]"
  foreach endpoint [lrange $::crowded 0 19] {
    puts "  $endpoint"
  }
}

# Paths that leave a slice by an output are the ones that the top's own timing
# reads through the view, and they are listed up to the target, which is set
# wide, since the ECO's edits move them after this list is read. A path under
# zero is listed wherever it runs.
set outputs [get_pins -of_objects $slices -filter "direction == output"]
set ends [dict create]
foreach path [find_timing_paths -path_delay min -through $outputs -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
  dict set ends [get_full_name [get_property $path endpoint]] [list [get_property $path slack] [path_pins $path]]
}
set through [dict size $ends]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![dict exists $ends $endpoint]} {
    dict set ends $endpoint [list [get_property $path slack] [path_pins $path]]
  }
}
puts "endpoints at $::env(FLAT_CORNER): $through under $target ps from a slice's output, [expr {[dict size $ends] - $through}] others under 0 ps"

set out [open $::env(FLAT_REPORT) w]
set bare 0
if {![info exists ::env(FLAT_HOLD_OTHER)]} {
  dict for {endpoint item} $ends {
    lassign [common_pins $endpoint] count pins branches
    if {![llength $pins]} {
      incr bare
    }
    set fields [list $endpoint [format %.1f [lindex $item 0]] {*}$pins]
    foreach branch $branches {
      lappend fields "branch $branch"
    }
    puts $out [join $fields \t]
  }
  close $out
  report_sites
  puts "hold list written"
  exit 0
}

# slow corner: endpoint, fast slack, slow slack, then each chain site with its
# setup slack here; the sites are the pins common to the paths under the
# target at both corners (an endpoint that has none at one corner takes the
# other's)
set other [dict create]
set file [open $::env(FLAT_HOLD_OTHER)]
foreach line [split [string trim [read $file]] "\n"] {
  if {$line ne ""} {
    set fields [split $line \t]
    set pins {}
    set branches {}
    foreach field [lrange $fields 2 end] {
      if {[string match "branch *" $field]} {
        lappend branches [lindex $field 1]
      } else {
        lappend pins $field
      }
    }
    dict set other [lindex $fields 0] [list [lindex $fields 1] $pins $branches]
  }
}
close $file
puts "endpoints under $target ps at the other corner: [dict size $other]"

# an endpoint at or over the target at one corner counts at the target there
foreach endpoint [lsort -unique [concat [dict keys $ends] [dict keys $other]]] {
  set slow_slack $target
  set fast_slack $target
  if {[dict exists $ends $endpoint]} {
    set slow_slack [lindex [dict get $ends $endpoint] 0]
  }
  lassign [common_pins $endpoint] count pins branches
  if {[dict exists $other $endpoint]} {
    lassign [dict get $other $endpoint] fast_slack fast_pins fast_branches
    foreach branch $fast_branches {
      if {$branch ni $branches} {
        lappend branches $branch
      }
    }
    if {$count == 0} {
      set pins $fast_pins
    } else {
      set kept {}
      foreach pin $fast_pins {
        if {$pin in $pins} {
          lappend kept $pin
        }
      }
      set pins $kept
    }
  }
  if {![llength $pins]} {
    incr bare
  }
  set sites {}
  foreach name $pins {
    lappend sites "$name [format %.1f [get_property [get_pins $name] slack_max]]"
  }
  foreach name $branches {
    lappend sites "branch $name [format %.1f [get_property [get_pins $name] slack_max]]"
  }
  puts $out [join [list $endpoint $fast_slack [format %.1f $slow_slack] {*}$sites] \t]
}
close $out
report_sites
puts "hold list written"
