# Core ECO: routing of the touched nets

# The router repairs its own violations by rerouting whatever lies near
# them, and in a first trial it rerouted 557 untouched nets, clock nets
# among them. Here every untouched net becomes a special net whose wires
# are fixed shapes, so that only the touched nets are routed. Each held
# net's own wire is set aside meanwhile and given back after routing.
source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../report.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(ECO_BUILD)
set top_layer M7
set abstract $::env(SLICE_BUILD)/abstract

step "read placed ECO"
read_platform SS [list $abstract/voq_slice.lef] [list $abstract/voq_slice_SS.lib]
read_db $build/5_eco_place.odb
set block [ord::get_db_block]
set routed [dict create]
set file [open $build/5_eco_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  dict set routed $name 1
}
close $file

# Note the ground around each ECO cell
# Wires of untouched nets on the lowest layers over an ECO cell would shut
# in its pins, so those nets stay free for the router. The areas are kept
# in bins of 5 um to keep the search short.
set margin 300
set bin 5000
set areas [dict create]
set file [open $build/5_eco_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set box [[$block findInst $name] getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lassign $area x0 y0 x1 y1
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      dict lappend areas $i,$j $area
    }
  }
}
close $file

proc near_eco_cell {shape} {
  global areas bin
  if {[$shape isVia]} {
    set layer [[[$shape getTechVia] getBottomLayer] getName]
  } else {
    set layer [[$shape getTechLayer] getName]
  }
  if {$layer ni {M1 M2}} {
    return 0
  }
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $areas $i,$j]} continue
      foreach area [dict get $areas $i,$j] {
        lassign $area ax0 ay0 ax1 ay1
        if {$x0 < $ax1 && $ax0 < $x1 && $y0 < $ay1 && $ay0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold every other untouched wire as special wiring
step "hold untouched wires"
set held 0
set free {}
set set_aside [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set near 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[near_eco_cell $shape]} {
      set near 1
      break
    }
  }
  if {$near && [$net getSigType] ne "CLOCK"} {
    lappend free [$net getName]
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  dict set set_aside [$net getName] $wire
  $net setSpecial
  incr held
}
puts "  $held nets held, [llength $free] left free beside ECO cells, [dict size $routed] to route"
set report [open $build/5_eco_free.txt w]
puts $report [join $free \n]
close $report

# Route the touched nets
step "route"
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $build/reports/eco_route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)

# Give the held nets their own wires back
step "release held wires"
dict for {name wire} $set_aside {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
write_db $build/5_eco_route.odb
step "touched nets routed"
