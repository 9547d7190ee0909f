# Slice clock tree

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../report.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(SLICE_BUILD)
file mkdir $build/reports

step "read placement"
read_platform_corners {SS FF}
read_db $build/3_place.odb
read_sdc $::env(SLICE_SDC)
set_wire_values
bar_cells
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]

# Buffer the input ports
# Every input that switches must meet a buffer before any logic, so that
# the slice presents one known load to the top.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
detailed_placement

# Estimate clock wires on M5
# The platform's clock value (51 ohm/um) belongs to the lower layers. The
# trunks are routed on M4 to M6, so M5 (19 ohm/um) is nearer.
set_wire_rc -clock -layer M5

# Take the SRAMs off the clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers that feed and read them. They are taken off here
# and hung on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {wclk rclk} {
    set pin [$inst findITerm $name]
    set net [$pin getNet]
    set registers {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && ![$master isBlock] && [regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers [$sink getInst]
      }
    }
    if {[llength $registers] == 0} {
      error "[$inst getName]/$name shares its clock net [$net getName] with no register"
    }
    lappend sram_clocks [list $pin $registers]
    $pin disconnect
  }
}
puts "  [llength $sram_clocks] SRAM clock pins taken off the clock"

# Build the trees
# The skew bound keeps the port registers near the mean arrival, which the
# port budgets count from. LVT buffers keep the tree out of the SLVT share.
step "clock tree"
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew 25 -max_slew 50 -apply_ndr root_only

# Hang each SRAM on the register tree
# An SRAM clock pin loads as much as forty flops, so it gets a leaf buffer
# of its own beside the leaf that drives its nearest register. Both leaves
# hang on one net and arrive within a few picoseconds of each other.
set sram_leaves {}
foreach item $sram_clocks {
  lassign $item pin registers
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  if {![dict exists $sram_leaves [$sram getName]]} {
    set leaf_net [[$best findITerm CLK] getNet]
    set leaf_buffer ""
    foreach sink [$leaf_net getITerms] {
      if {[$sink isOutputSignal]} {
        set leaf_buffer [$sink getInst]
      }
    }
    set parent_net [[$leaf_buffer findITerm A] getNet]
    set index [dict size $sram_leaves]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] sram_clock_leaf_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_leaves [$sram getName] $net
    puts [format "  %s on a copy of %s (%s), beside %s" [$sram getName] [$leaf_buffer getName] \
      [[$leaf_buffer getMaster] getName] [$best getName]]
  }
  $pin connect [dict get $sram_leaves [$sram getName]]
}
detailed_placement

# Give ring_clk a tree if the builder left it a bare net
# A clock of a few registers can be left unbuffered, which sign-off reads
# as no tree.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_buffered 0
foreach pin [$ring_net getITerms] {
  if {[string match BUF* [[[$pin getInst] getMaster] getName]]} {
    set ring_buffered 1
  }
}
if {!$ring_buffered} {
  insert_buffer -net [$ring_net getName] -buffer_cell BUFx8_ASAP7_75t_L -buffer_name ring_clk_root -net_name ring_clk_tree
  puts "  ring_clk had no tree: root buffer inserted"
}

# Time the ports against the tree
# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $build/reports cts_tree
report_placed_timing $build/reports cts_before_repair

# Repair setup at SS and hold at SS and FF
# The hold margin covers the few picoseconds by which hold inside the slice
# reads worse in the flat timing of the core than alone.
step "setup repair"
repair_timing -setup -setup_margin 10 -skip_last_gasp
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
