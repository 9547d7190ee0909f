# Core placement

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/../report.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(CORE_BUILD)
set abstract $::env(SLICE_BUILD)/abstract
file mkdir $build/reports

step "read power grid"
read_platform SS $abstract/voq_slice.lef $abstract/voq_slice_SS.lib
read_db $build/2_pdn.odb
read_sdc $::env(CORE_SDC)
set_wire_values
bar_cells
set_routing_layers -signal M2-M7
set block [ord::get_db_block]

# Hold each pair of spine stations next to its slice
# The slice budgets count on every station flop lying in the spine under the
# middle of its slice's pin edge. The regions stay small, because no other
# cell may enter them. Timing-driven placement alone drew the
# inbound stations of the east slices toward the west inputs, 185 um from
# their slice pins, and 26 ps over the input budget in the flat run.
step "spine station regions"
set station_reach [ord::microns_to_dbu 20.0]
set station_depth [ord::microns_to_dbu 6.48]
foreach position {sw se nw ne} {
  set slice_box [[$block findInst u_slice_$position] getBBox]
  set middle [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
  if {[string index $position 0] eq "s"} {
    set low [$slice_box yMax]
    set high [expr {$low + $station_depth}]
  } else {
    set high [$slice_box yMin]
    set low [expr {$high - $station_depth}]
  }
  set region [odb::dbRegion_create $block station_$position]
  odb::dbBox_create $region [expr {$middle - $station_reach}] $low [expr {$middle + $station_reach}] $high
  set group [odb::dbGroup_create $region station_$position]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match u_inbound_$position.* [$inst getName]] || [string match u_outbound_$position.* [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "  station_%s: %d cells, x %.1f to %.1f um, y %.1f to %.1f um" $position $count \
    [ord::dbu_to_microns [expr {$middle - $station_reach}]] [ord::dbu_to_microns [expr {$middle + $station_reach}]] \
    [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

step "global placement"
global_placement -timing_driven -density 0.6 -random_seed 1

step "scan stitching"
stitch_scan_chains $block

step "repair"
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_placed_timing $build/reports design_repair

# Repair setup on the placement
# The report above keeps the paths as the netlist gives them, for the RTL.
step "setup repair"
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose
global_connect

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v

step "reports"
estimate_parasitics -placement
report_placed_timing $build/reports placed
report_routing_estimate $build/reports M2 M7
step "placement written"
