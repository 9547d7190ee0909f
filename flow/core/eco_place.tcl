# Core ECO: patch and placement

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../report.tcl
source [file dirname [info script]]/../reroute.tcl
set_thread_count $::env(FLOW_THREADS)
set start $::env(CORE_BUILD)
set build $::env(ECO_BUILD)
set sdc $::env(CORE_SDC)
set top_layer M7
set abstract $::env(SLICE_BUILD)/abstract
file mkdir $build/reports

step "read routed core of revision 1"
read_platform_corners {SS FF} [list $abstract/voq_slice.lef] [list $abstract/voq_slice_%s.lib]
read_db $start/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer M5
bar_cells
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
read_spef $start/6_final.spef
set block [ord::get_db_block]
report_corner_slack

source [file dirname [info script]]/eco_reports.tcl
set patched_pins {}
report_changed_paths $build/reports/eco_before.rpt

# Take out the fill
# Each fill cell is kept in a list and put back after placement unless an
# ECO cell took its place, so the start's fill stays where it was.
step "take out the fill"
set fill_names [fill_masters]
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_names} {
    lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "  [llength $fill] fill cells taken out"

# Note the start
set signatures [net_signatures $block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
global_route -start_incremental

# Add one cell of the patch
# Its pins are given as MTERM NET pairs, the output Y among them. The cell
# takes its output net's name with eco_gate_ in front, because a Verilog
# netlist can't hold a cell and a net of one name. It is placed at the mean
# location of the given anchor cells, or else of the drivers of its inputs,
# and legalized later. A cell that feeds a register is anchored there, so
# that the register's own path gains no wire.
proc add_cell {name master pins {anchors {}}} {
  set block [ord::get_db_block]
  regsub {^eco_} $name eco_gate_ name
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master"
  }
  set drivers {}
  foreach {mterm net} $pins {
    [$inst findITerm $mterm] connect $net
    if {$mterm ne "Y" && $anchors eq {}} {
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          lappend drivers [$pin getInst]
        }
      }
    }
  }
  if {$anchors eq {}} {
    set anchors $drivers
  }
  set x 0
  set y 0
  foreach other $anchors {
    set box [$other getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $anchors]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Move a register's D pin onto a new net and return its old driver's net
proc split_data_pin {name} {
  global patched_pins
  set pin [[register_cell $name] findITerm D]
  set old [$pin getNet]
  $pin disconnect
  lappend patched_pins $name/D
  return $old
}

step "patch the arbiter"

# Decode a zero byte from its registers' QN
# Each register's QN is its bit inverted, so a byte is 0 when all eight QN
# are high. The last gate may invert the result.
proc zero_byte {name nets {last AND2x2_ASAP7_75t_L}} {
  set low [new_net ${name}_low]
  set high [new_net ${name}_high]
  set zero [new_net $name]
  add_cell ${name}_low AND4x1_ASAP7_75t_L [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3] Y $low]
  add_cell ${name}_high AND4x1_ASAP7_75t_L [list A [lindex $nets 4] B [lindex $nets 5] C [lindex $nets 6] D [lindex $nets 7] Y $high]
  add_cell $name $last [list A $low B $high Y $zero]
  return $zero
}

set local_zero [zero_byte eco_local_zero [register_outputs u_regs.local_weight {0 1 2 3 4 5 6 7}]]
set fabric_nonzero [zero_byte eco_fabric_nonzero [register_outputs u_regs.fabric_weight {0 1 2 3 4 5 6 7}] \
  NAND2x1_ASAP7_75t_L]

# Give every reader of the turn the turn in force
# turn_now is fabric_zero | (turn_local & ~local_zero), so its inverse, which
# replaces the register's QN, is (QN | local_zero) & ~fabric_zero. The scan
# path to the next flop keeps the register's own output: a load is left
# where it or the buffers behind it feed only scan inputs.
proc feeds_scan_only {pin} {
  set inst [$pin getInst]
  if {[[$pin getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm Y] getNet]
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} continue
    if {![feeds_scan_only $load]} {
      return 0
    }
  }
  return 1
}

set turn_qn [register_output u_arbiter.turn_local]
set turn_now_n [new_net eco_turn_now_n]
set moved 0
foreach pin [$turn_qn getITerms] {
  if {[$pin isOutputSignal] || [feeds_scan_only $pin]} continue
  $pin disconnect
  $pin connect $turn_now_n
  lappend patched_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
  incr moved
}
add_cell eco_turn_now_n OA21x2_ASAP7_75t_L [list A1 $turn_qn A2 $local_zero B $fabric_nonzero Y $turn_now_n]
puts "  $moved readers of the turn moved to the turn in force"

step "patch the registers"

# Decode the access of the register ring
# The ring node's registers give address, write and data, and reg_valid_q
# marks an access already run. Every QN is the inverted bit. The registers'
# reset comes first, so every new term is gated by it.
set address_qn [register_outputs u_ring_node.reg_address {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
set wdata_qn [register_outputs u_ring_node.reg_wdata {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}]
set valid_qn [register_output u_ring_node.reg_valid]
set write_qn [register_output u_ring_node.reg_write]
set valid_q_qn [register_output u_regs.reg_valid_q]
set reset_qn [register_output core_reset_regs]

set upper_parts {}
foreach {name first} {a 1 b 5 c 9} {
  set net [new_net eco_address_upper_$name]
  add_cell eco_address_upper_$name AND4x1_ASAP7_75t_L [list A [lindex $address_qn $first] B [lindex $address_qn [expr {$first + 1}]] \
    C [lindex $address_qn [expr {$first + 2}]] D [lindex $address_qn [expr {$first + 3}]] Y $net]
  lappend upper_parts $net
}
set net [new_net eco_address_upper_d]
add_cell eco_address_upper_d AND3x1_ASAP7_75t_L [list A [lindex $address_qn 13] B [lindex $address_qn 14] C [lindex $address_qn 15] Y $net]
lappend upper_parts $net
set upper_zero [new_net eco_address_upper_zero]
add_cell eco_address_upper_zero AND4x1_ASAP7_75t_L [list A [lindex $upper_parts 0] B [lindex $upper_parts 1] C [lindex $upper_parts 2] D [lindex $upper_parts 3] Y $upper_zero]

# Find a weight write in which exactly one weight is 0
# Revision 1 refused it, so the registers held their value and STATUS[9]
# was set. Revision 2 takes it.
set local_data_zero [zero_byte eco_local_data_zero [lrange $wdata_qn 0 7]]
set fabric_data_zero [zero_byte eco_fabric_data_zero [lrange $wdata_qn 8 15]]
set one_zero [new_net eco_one_zero]
add_cell eco_one_zero XOR2x1_ASAP7_75t_L [list A $local_data_zero B $fabric_data_zero Y $one_zero]
set write_one [new_net eco_write_address_one]
add_cell eco_write_address_one NOR3x1_ASAP7_75t_L [list A $valid_qn B $write_qn C [lindex $address_qn 0] Y $write_one]
set taken [new_net eco_weight_taken]
add_cell eco_weight_taken AND5x1_ASAP7_75t_L [list A $upper_zero B $valid_q_qn C $write_one D $one_zero E $reset_qn Y $taken]
set taken_n [new_net eco_weight_taken_n]
add_cell eco_weight_taken_n INVx1_ASAP7_75t_L [list A $taken Y $taken_n]

# Load a taken write into a register, or keep what revision 1 chose
# The new value enters as its inverted QN, so NOR2 with the inverted
# select gives value & select.
proc take_on_write {register value_qn taken_n} {
  set old [split_data_pin $register]
  set tag [string map {u_regs. "" [ _ ] ""} $register]
  set value [new_net eco_${tag}_taken]
  set next [new_net eco_${tag}_next]
  set anchor [register_cell $register]
  add_cell eco_${tag}_taken NOR2x1_ASAP7_75t_L [list A $value_qn B $taken_n Y $value] $anchor
  add_cell eco_${tag}_next AO21x1_ASAP7_75t_L [list A1 $taken_n A2 $old B $value Y $next] $anchor
  [$anchor findITerm D] connect $next
}
foreach bit {0 1 2 3 4 5 6 7} {
  take_on_write "u_regs.local_weight\[$bit\]" [lindex $wdata_qn $bit] $taken_n
  take_on_write "u_regs.fabric_weight\[$bit\]" [lindex $wdata_qn [expr {$bit + 8}]] $taken_n
}

# Keep STATUS[9] as it was on a taken write
# A weight write can't clear STATUS in the same cycle, so the bit keeps its
# own value.
take_on_write {u_regs.status_sticky[1]} [register_output {u_regs.status_sticky[1]}] $taken_n

# Read the new ID
# A read of address 0 loads 0x564F5101 in revision 1, so bit 0 is cleared
# and bit 1 set on it.
set valid [new_net eco_id_valid]
add_cell eco_id_valid INVx1_ASAP7_75t_L [list A $valid_qn Y $valid]
set id_access [new_net eco_id_access]
add_cell eco_id_access AND5x1_ASAP7_75t_L [list A $upper_zero B $valid_q_qn C $write_qn D [lindex $address_qn 0] E $valid Y $id_access]
set id_read [new_net eco_id_read]
add_cell eco_id_read AND2x2_ASAP7_75t_L [list A $id_access B $reset_qn Y $id_read]
set old [split_data_pin {u_regs.reg_rdata[0]}]
set old_n [new_net eco_rdata0_old_n]
set next [new_net eco_rdata0_next]
set anchor [register_cell {u_regs.reg_rdata[0]}]
add_cell eco_rdata0_old_n INVx1_ASAP7_75t_L [list A $old Y $old_n] $anchor
add_cell eco_rdata0_next NOR2x1_ASAP7_75t_L [list A $old_n B $id_read Y $next] $anchor
[$anchor findITerm D] connect $next
set old [split_data_pin {u_regs.reg_rdata[1]}]
set next [new_net eco_rdata1_next]
set anchor [register_cell {u_regs.reg_rdata[1]}]
add_cell eco_rdata1_next OR2x2_ASAP7_75t_L [list A $old B $id_read Y $next] $anchor
[$anchor findITerm D] connect $next

# Count the patch
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
}
puts "  $added cells added, [llength $patched_pins] pins moved"

# Legalize the new cells alone
# Every start cell is locked, so only ECO cells move.
proc lock_start_cells {} {
  global start_cells
  set block [ord::get_db_block]
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc release_start_cells {} {
  global start_cells
  set block [ord::get_db_block]
  dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $entry 3]
    }
  }
}
step "place"
lock_start_cells
detailed_placement
report_changed_paths $build/reports/eco_placed.rpt
report_corner_slack

# Repair timing on the new and touched nets only
# Start cells and untouched nets are left as they are, and no cell moves.
step "repair"
proc hold_start {held} {
  global signatures start_cells
  set block [ord::get_db_block]
  set after [net_signatures $block]
  set count 0
  dict for {name signature} $after {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $signature} {
      [$block findNet $name] setDoNotTouch $held
      incr count
    }
  }
  dict for {name entry} $start_cells {
    [$block findInst $name] setDoNotTouch $held
  }
  return $count
}
puts "  [hold_start 1] nets and [dict size $start_cells] cells held"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40 -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 10 -skip_cell_moves -skip_placing_again
detailed_placement
hold_start 0
report_corner_slack

# Put the fill back
# Fill that an ECO cell now covers stays out, and new fill closes the gaps
# left beside the ECO cells.
step "fill"
set core_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend core_cells [$inst getBBox]
  }
}
set restored 0
set left_out {}
foreach entry $fill {
  lassign $entry name master x y orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  set covered 0
  foreach other $core_cells {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    odb::dbInst_destroy $inst
    lappend left_out $name
  } else {
    $inst setPlacementStatus $status
    incr restored
  }
}
release_start_cells
filler_placement -prefix ECO_FILL_ $fill_names
global_connect
check_placement -verbose
puts "  $restored fill cells put back, [llength $left_out] left out under ECO cells"
set report [open $build/reports/eco_fill_removed.txt w]
puts $report [join $left_out \n]
close $report

# Count what the ECO changed against the start
set added 0
set resized 0
set moved 0
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {[[$inst getMaster] getName] in $fill_names} continue
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master x y status
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $start_cells {
  if {![dict exists $current $name]} {
    incr removed
  }
}
puts "  eco: $added cells added, $removed removed, $resized resized, $moved moved, [llength $left_out] fill cells left out"

# Write the placed ECO
# Only the nets listed here are routed, each from scratch, and every other
# wire is held as it was.
step "placed views"
set after [net_signatures $block]
set routed {}
dict for {name signature} $after {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $signature} {
    lappend routed $name
  }
}
drop_changed_wires $block $signatures
set report [open $build/5_eco_nets.txt w]
puts $report [join $routed \n]
close $report
set report [open $build/5_eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getName] ni $fill_names} {
    puts $report [$inst getName]
  }
}
close $report
write_db $build/5_eco_place.odb
write_def $build/5_eco_place.def
step "ECO placed"
