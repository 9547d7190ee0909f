# Placement

# The level's script sets build, sdc, top_layer, density, extra_lefs and
# extra_libs, and may define place_constraints, before it sources this one.
source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/report.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

step "read power grid"
read_platform SS $extra_lefs $extra_libs
read_db $build/2_pdn.odb
read_sdc $sdc
set_wire_values
bar_cells
set_routing_layers -signal M2-$top_layer
set block [ord::get_db_block]

if {[llength [info procs place_constraints]]} {
  place_constraints $block
}

step "global placement"
global_placement -timing_driven -density $density -random_seed 1

step "scan stitching"

# End the ring-clock chain on the ring node's output frame register
# The crossing from that register to scan_out is then the same in every
# placement, and the sign-off configurations name it.
stitch_scan_chains $block {ring_clk u_ring_node.ring_out_frame}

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
report_routing_estimate $build/reports M2 $top_layer
step "placement written"
