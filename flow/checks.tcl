# Stage checks

set ::check_failures {}

proc check_fail {text} {
  lappend ::check_failures $text
  puts "  FAIL $text"
}

# Record every object query whose pattern matches nothing
# Each pattern is looked up on its own, so a list in which one name is wrong
# is found too. Queries with -quiet are taken as meant to be empty.
proc watch_empty_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::watched_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      set result [::watched_@COMMAND@ {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $result
      }
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -hsc}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {[llength [::watched_@COMMAND@ {*}$options -quiet $pattern]] == 0} {
          lappend ::empty_queries "@COMMAND@ $options $pattern"
        }
      }
      return $result
    }]
  }
  set ::empty_queries {}
}

proc check_empty_queries {} {
  foreach query $::empty_queries {
    check_fail "constraint query matches nothing: $query"
  }
}

# Fail on endpoints that no constraint times
proc check_unconstrained_endpoints {folder} {
  set file $folder/unconstrained.rpt
  check_setup -unconstrained_endpoints -verbose > $file
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
    check_fail "[lindex $lines 0] ([llength $lines] lines in $file)"
  }
}

# Fail on a macro that is unplaced, outside the die, off the track grid,
# overlapping another, or whose pins face away from the middle
proc check_macros {block} {
  set die [$block getDieArea]
  set tech [[ord::get_db] getTech]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      check_fail "macro $name is not placed"
      continue
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      check_fail "macro $name lies outside the die"
    }
    set signal_x 0
    set signal_count 0
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
        continue
      }
      set pin_box [$pin getBBox]
      set signal_x [expr {$signal_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr signal_count
    }
    set first [lindex [[lindex [[[lindex [$inst getITerms] 0] getMTerm] getMPins] 0] getGeometry] 0]
    set pin_layer [$first getTechLayer]
    set grid [$block findTrackGrid $pin_layer]
    if {$grid ne "NULL" && [$pin_layer getDirection] eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY 0] origin count step
      set first_box [[lindex [$inst getITerms] 0] getBBox]
      set center [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
      if {($center - $origin) % $step != 0} {
        check_fail "macro $name has pins off the [$pin_layer getName] tracks (pin at $center, tracks from $origin by $step)"
      }
    }
    set pin_side [expr {$signal_x / max(1, $signal_count)}]
    set box_middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
    if {($pin_side - $box_middle) * ($die_middle - $box_middle) < 0} {
      check_fail "macro $name has its pins away from the middle ([$inst getOrient])"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        check_fail "macros $name and [$other getName] overlap"
      }
    }
  }
  puts "  [llength $macros] macros checked"
}

# Fail on a supply pin off its net, or a supply net that is not one piece
# Before detailed placement the cells stand off the rails, so only the grid
# itself is checked then.
proc check_supplies {block folder {stage placed}} {
  set loose 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr loose
        if {$loose <= 10} {
          check_fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
      if {[catch {check_power_grid -net [$net getName] {*}$options -error_file $folder/grid_[$net getName].rpt} message]} {
        check_fail "supply net [$net getName] is not connected: $message"
      }
    }
  }
}

# Stop with the list of failures
proc finish_checks {} {
  if {[llength $::check_failures] > 0} {
    error "[llength $::check_failures] checks failed"
  }
  puts "  all checks passed"
}
