# Core clock tree

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../report.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(CORE_BUILD)
set abstract $::env(SLICE_BUILD)/abstract
file mkdir $build/reports

step "read placement"
read_platform_corners {SS FF} [list $abstract/voq_slice.lef] [list $abstract/voq_slice_%s.lib]
read_db $build/3_place.odb
read_sdc $::env(CORE_SDC)
set_wire_values
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# Buffer the ports
# Every port that switches must meet a buffer before any logic, and each
# buffer is placed at its pin. The outputs include the scan outputs that
# come straight from a slice's pin over the spine. The clock inputs are
# left out and get their trunks below.
# The constraints hold test_mode at 0, and the port buffering passes over an
# input under case analysis, which left the port itself to drive the four
# slices (500 ps of slew at SS in the routed core), so the case analysis is
# lifted here and again for the electrical repair.
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports test_mode]
detailed_placement

set die [$block getDieArea]
set tap_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Read the slices' mean register arrival at SS
set slice_latency [dict create]
set channel [open $abstract/voq_slice_SS.latency]
foreach {clock latency} [read $channel] {
  dict set slice_latency $clock $latency
}
close $channel

# Place one buffer of the clock structure (x and y in database units) and
# return its output net
proc clock_buffer {name master net x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Build the trunk, the tap and the matched branches of one clock
# The trunk runs from the clock pin on the west end of the spine to the
# tap at the centre, with a buffer at most every 40 um. From the tap four
# branches of two equal buffers each reach the slices' clock pins, which
# lie at equal distances because the slices are placed in mirrored pairs.
# The top's own sinks hang on one more buffer at the tap.
proc build_clock_spine {clock} {
  set port [$::block findBTerm $clock]
  set root [$port getNet]
  set slice_pins {}
  set own_sinks {}
  foreach pin [$root getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq "voq_slice"} {
      lappend slice_pins $pin
    } elseif {[$pin isInputSignal]} {
      lappend own_sinks $pin
    }
  }
  foreach pin [concat $slice_pins $own_sinks] {
    $pin disconnect
  }

  # Trunk
  lassign [$port getFirstPinLocation] found pin_x pin_y
  set length [ord::dbu_to_microns [expr {abs($::tap_x - $pin_x) + abs($::tap_y - $pin_y)}]]
  set stages [expr {max(1, int(ceil($length / 40.0)))}]
  set net $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$pin_x + ($::tap_x - $pin_x) * $stage / double($stages)}]
    set y [expr {$pin_y + ($::tap_y - $pin_y) * $stage / double($stages)}]
    set net [clock_buffer ${clock}_trunk_$stage BUFx16f_ASAP7_75t_L $net $x $y]
  }

  # Branches
  foreach pin $slice_pins {
    set slice [[$pin getInst] getName]
    lassign [$pin getAvgXY] found x y
    set end_y [expr {$y + ($y < $::tap_y ? 1 : -1) * [ord::microns_to_dbu 2.0]}]
    set branch [clock_buffer ${clock}_branch_$slice BUFx12_ASAP7_75t_L $net $::tap_x $::tap_y]
    set end [clock_buffer ${clock}_end_$slice BUFx12_ASAP7_75t_L $branch $x $end_y]
    $pin connect $end
  }

  # Local root
  set local [clock_buffer ${clock}_local BUFx12_ASAP7_75t_L $net $::tap_x $::tap_y]
  foreach pin $own_sinks {
    $pin connect $local
  }
  puts [format "  %s: trunk of %d buffers over %.0f um, %d branches, %d sinks of its own" \
    $clock $stages $length [llength $slice_pins] [llength $own_sinks]]
}

# Return the mean arrival of a clock at the slices' registers at SS
proc slice_arrival {clock} {
  set total 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == voq_slice" *] -filter "name == $clock"]
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene SS -digits 6 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins] + [dict get $::slice_latency $clock]}]
}

# Build both clocks' trunks and branches
step "clock structure"
foreach clock {core_clk ring_clk} {
  build_clock_spine $clock
}

# Build the local trees
# Each local root is made a clock of its own for the tree builder alone, so
# that it balances the gated branches against the rest, and the trunks and
# branches are left out of the build.
step "local trees"
detailed_placement
set hand_nets {}
foreach net [$block getNets] {
  if {[regexp {^(core_clk|ring_clk)(_trunk_[0-9]+_out|_branch_.*_out|_end_.*_out)?$} [$net getName]]} {
    lappend hand_nets [$net getName]
  }
}
set_cts_config -skip_nets $hand_nets
foreach clock {core_clk ring_clk} {
  create_clock -name ${clock}_local -period [get_property [get_clocks $clock] period] [get_pins ${clock}_local/Y]
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_slew 50 -apply_ndr root_only
delete_clock [get_clocks {core_clk_local ring_clk_local}]
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance the local trees against the slices
# Delay buffers go ahead of the local root while the top's registers arrive
# earlier than the slices' by more than half a buffer, or behind each
# branch's end buffer while they arrive later. The side is chosen once, so
# that the steps of about 24 ps at SS never swing back and forth.
step "balance"
foreach clock {core_clk ring_clk} {
  set gap [expr {[slice_arrival $clock] - [mean_clock_arrival $clock SS]}]
  set side [expr {$gap > 0 ? 1 : -1}]
  for {set round 0} {$round < 24 && $side * $gap > 12} {incr round} {
    if {$side > 0} {
      insert_buffer -load_pins [get_pins ${clock}_local/A] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${clock}_local_delay -net_name ${clock}_local_delay
    } else {
      foreach pin [get_pins -of_objects [get_cells -filter "ref_name == voq_slice" *] -filter "name == $clock"] {
        insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_L \
          -buffer_name ${clock}_branch_delay -net_name ${clock}_branch_delay
      }
    }
    detailed_placement
    estimate_parasitics -placement
    set gap [expr {[slice_arrival $clock] - [mean_clock_arrival $clock SS]}]
  }
  puts [format "  %s: own registers %.1f ps, slices' registers %.1f ps" $clock \
    [mean_clock_arrival $clock SS] [slice_arrival $clock]]
}

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $build/reports cts_tree
report_placed_timing $build/reports cts_before_repair
report_corner_slack

# Repair the scan outputs as the chip will time them
# The constraints refer each output to a register's clock arrival, which the
# timer takes late in setup, while the chip times an output against that
# register's early arrival, as the hand-off constraints state. The scan
# outputs of the east slices cross the whole spine to the west edge and had
# the least room under the hand-off reading, so repair takes their budget
# tighter by the register's spread of arrival, and by 15 ps more, which the
# extracted wires of the routed core took from two of them. Only the chains
# on core_clk are tightened. The constraints are read again after the
# repair.
set reference [lindex $core_outside [expr {[lsearch $core_outside -reference_pin] + 1}]]
with_output_to_variable text {report_arrival -scene SS -digits 6 $reference}
set head "(core_clk ^) r "
scan [string range $text [expr {[string first $head $text] + [string length $head]}] end] %f:%f early late
set spread [expr {$late - $early}]
set route_loss 15
set_output_delay {*}$core_outside -max [expr {444 + $spread + $route_loss}] [get_ports $core_scan_out]
puts [format "  scan outputs repaired at %.1f ps, the reference register's spread %.1f ps" [expr {444 + $spread + $route_loss}] $spread]

# Repair setup at SS and hold at SS and FF
step "setup repair"
repair_timing -setup -setup_margin 10 -skip_last_gasp
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair slew and capacitance after setup repair
# Setup repair can move a slice output's only load far from its pin, as on
# the scan outputs of the east slices, so slew is repaired again on every
# net, those driven by a slice and those into a port included. The margin
# of 20% covers the placement estimate, which read 10% under the extracted
# slew on such a wire.
step "electrical repair"

# Free the test mode while repairing
# The constraints hold test_mode at 0, which makes its net constant: the
# estimate then gives it no wire and the repair sees no slew, while sign-off
# still judges that slew. The estimate is made again with the net free.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

step "hold repair"
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_connect

write_db $build/4_cts.odb

step "reports"
estimate_parasitics -placement
report_clock_trees $build/reports cts
report_placed_timing $build/reports cts
report_corner_slack
step "clock tree written"
