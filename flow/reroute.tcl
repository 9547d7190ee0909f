# Incremental rerouting

# Return each signal net's pins, their cells and places, by net name
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Drop the wires of every net whose pins changed or moved since the
# signatures were taken, so that detailed routing routes them again
proc drop_changed_wires {block before} {
  set after [net_signatures $block]
  set touched 0
  dict for {name signature} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $signature} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "  $touched nets to route again"
}
