proc physical_only {master} {
  expr {[string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]}
}

# spares.tcl names its cells spare_<index> and spare_tie at the top of the block;
# the merge buffers' own spare_data and spare_clk registers and clock buffers are
# logic of the first revision and are not taken as spare cells
proc spare_cell {name} {
  string match spare_* $name
}

proc micron {value dbu} {
  format %.3f [expr {double($value) / $dbu}]
}

proc place_text {x y orient dbu} {
  return "([micron $x $dbu], [micron $y $dbu]) $orient"
}

# one database read into plain lists, then dropped, so only one is held at a time
proc load {path} {
  if {![file isfile $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  # a database that failed to read is left alone, because destroying it aborts
  if {[catch {odb::read_db $db $path} message]} {
    error "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    odb::dbDatabase_destroy $db
    error "no block in $path"
  }
  set block [$chip getBlock]

  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set connections {}
    if {![physical_only $master]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        lappend connections [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
      }
    }
    dict set cells [$inst getName] [list $master $x $y [$inst getOrient] $connections]
  }

  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins [$bterm getName] [lsort $shapes]
  }

  set result [dict create top [$block getName] dbu [$block getDbUnitsPerMicron] cells $cells pins $pins]
  odb::dbDatabase_destroy $db
  return $result
}

proc changed_connections {before after} {
  set changes {}
  foreach connection $before {
    if {$connection ni $after} {
      lappend changes $connection
    }
  }
  set added {}
  foreach connection $after {
    if {$connection ni $before} {
      lappend added $connection
    }
  }
  if {![llength $changes] && ![llength $added]} {
    return ""
  }
  return "[join $changes " "] -> [join $added " "]"
}

proc compare {before_path after_path limit} {
  set before [load $before_path]
  set after [load $after_path]
  if {[dict get $before top] ne [dict get $after top]} {
    error "top cell [dict get $after top] in $after_path is not [dict get $before top]"
  }
  if {[dict get $before dbu] != [dict get $after dbu]} {
    error "database units differ ([dict get $before dbu] and [dict get $after dbu])"
  }
  set dbu [dict get $before dbu]
  set old [dict get $before cells]
  set new [dict get $after cells]
  puts "eco count of [dict get $before top]: $after_path against $before_path"

  set counts [dict create added 0 removed 0 resized 0 moved 0 spare 0]
  set physical [dict create added 0 removed 0 changed 0]
  set rewired 0
  set lines {}

  # removed, resized, moved, spares used
  dict for {name cell} $old {
    lassign $cell master x y orient connections
    if {![dict exists $new $name]} {
      if {[physical_only $master]} {
        dict incr physical removed
      } else {
        dict incr counts removed
        lappend lines "removed  $name  $master  [place_text $x $y $orient $dbu]"
      }
      continue
    }
    lassign [dict get $new $name] new_master new_x new_y new_orient new_connections
    if {[physical_only $master] && [physical_only $new_master]} {
      if {$master ne $new_master || $x != $new_x || $y != $new_y || $orient ne $new_orient} {
        dict incr physical changed
      }
      continue
    }
    set details {}
    set kind ""
    if {$master ne $new_master} {
      set kind resized
      lappend details "$master -> $new_master"
    }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} {
      if {$kind eq ""} {
        set kind moved
      }
      lappend details "[place_text $x $y $orient $dbu] -> [place_text $new_x $new_y $new_orient $dbu]"
    }
    set wiring [changed_connections $connections $new_connections]
    if {$wiring ne ""} {
      if {[spare_cell $name]} {
        if {$kind eq ""} {
          set kind spare
        }
        lappend details $wiring
      } elseif {$kind eq ""} {
        incr rewired
      }
    }
    if {$kind ne ""} {
      dict incr counts $kind
      lappend lines "[format %-8s [expr {$kind eq "spare" ? "used" : $kind}]] $name  [join $details ",  "]"
    }
  }

  # added
  dict for {name cell} $new {
    if {[dict exists $old $name]} {
      continue
    }
    lassign $cell master x y orient
    if {[physical_only $master]} {
      dict incr physical added
    } else {
      dict incr counts added
      lappend lines "added    $name  $master  [place_text $x $y $orient $dbu]"
    }
  }

  # pins
  set old_pins [dict get $before pins]
  set new_pins [dict get $after pins]
  set pin_counts [dict create added 0 removed 0 moved 0]
  dict for {name shapes} $old_pins {
    if {![dict exists $new_pins $name]} {
      dict incr pin_counts removed
      lappend lines "pin removed  $name"
    } elseif {$shapes ne [dict get $new_pins $name]} {
      dict incr pin_counts moved
      lappend lines "pin moved  $name  [lindex $shapes 0] -> [lindex [dict get $new_pins $name] 0]"
    }
  }
  dict for {name shapes} $new_pins {
    if {![dict exists $old_pins $name]} {
      dict incr pin_counts added
      lappend lines "pin added  $name  [lindex $shapes 0]"
    }
  }

  set named 0
  foreach name [dict keys $old] {
    if {[string match -nocase *spare* $name] && ![spare_cell $name]} {
      incr named
    }
  }

  foreach line [lsort $lines] {
    puts $line
  }
  dict with counts {
    puts "cells added $added, removed $removed, resized $resized, moved $moved, spares used $spare"
  }
  dict with physical {
    puts "filler and tap cells (not counted): added $added, removed $removed, changed $changed"
  }
  puts "other cells with changed connections (not counted): $rewired"
  dict with pin_counts {
    puts "pins added $added, removed $removed, moved $moved"
  }
  puts "names with spare that are not spare cells (not counted as spares): $named"

  set total [tcl::mathop::+ {*}[dict values $counts]]
  set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
  puts "$verdict  eco cells $total of at most $limit"
  return [expr {$verdict eq "PASS"}]
}

set start [clock milliseconds]
if {[catch {
  foreach variable {ECO_COUNT_BEFORE ECO_COUNT_AFTER ECO_COUNT_LIMIT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable not set"
    }
  }
  if {![string is digit -strict $::env(ECO_COUNT_LIMIT)]} {
    error "limit $::env(ECO_COUNT_LIMIT) is not a count"
  }
  compare $::env(ECO_COUNT_BEFORE) $::env(ECO_COUNT_AFTER) $::env(ECO_COUNT_LIMIT)
} passed]} {
  puts "FAIL  eco count not run: $passed"
  exit 1
}
puts [format "eco count took %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
exit [expr {!$passed}]
