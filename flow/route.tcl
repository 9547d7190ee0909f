# Routing

# The level's script sets build, sdc, top_layer, extra_lefs, extra_libs and
# layer_adjustments (layers and the share of their tracks held back) before
# it sources this one.

source [file dirname [info script]]/platform.tcl
source [file dirname [info script]]/report.tcl
source [file dirname [info script]]/reroute.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $build/reports

step "read clock tree"
read_platform_corners {SS FF} $extra_lefs $extra_libs
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer M5
bar_cells
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

step "global route"
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build/reports/congestion_route.rpt -verbose
estimate_parasitics -global_routing
report_placed_timing $build/reports global_route
report_corner_slack

# Repair timing on the global routes
step "repair on global routes"
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_placed_timing $build/reports global_route_repaired
report_corner_slack

# Fill every row
# Fill goes in ahead of detailed routing, because the decap cells carry M1
# shapes that the router must see.
step "fill"
filler_placement [fill_masters]
global_connect
check_placement -verbose

# Check antennas
# The technology LEF gives no antenna rules, and the kit no diode cell, so
# any violation found here stops the stage.
set antenna_violations [check_antennas -report_file $build/reports/antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, and the kit has no diode"
}

# Route in detail
step "detailed route"
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)

# Repair again on the extracted wires
# Scan paths between registers under different clock gates lose about 10 ps
# of hold from the global-route estimate to the extracted wires, and flat
# timing of the core reads hold inside a slice a few picoseconds worse
# still. At the top, long wires over the slices read slew misses there, and
# a reset path to the register read data, whose repair on the global routes
# is taken back, missed setup by 22 ps. New and moved cells get their nets
# routed again.
step "repair on extracted wires"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_corner_slack
set signatures [net_signatures $block]
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
drop_changed_wires $block $signatures
global_route -end_incremental
filler_placement [fill_masters]
global_connect
check_placement -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)
write_db $build/5_route.odb

# Write the final views
# The database and DEF are written before extraction, which drops the
# router's patches.
step "final views"
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Report timing on the extracted wires
step "reports"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_placed_timing $build/reports final
report_clock_trees $build/reports final
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/reports/final_electrical.rpt
puts "  slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
step "routing written"
