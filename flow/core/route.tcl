# Core routing

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../report.tcl
source [file dirname [info script]]/../reroute.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(CORE_BUILD)
set abstract $::env(SLICE_BUILD)/abstract
file mkdir $build/reports

step "read clock tree"
read_platform_corners {SS FF} [list $abstract/voq_slice.lef] [list $abstract/voq_slice_%s.lib]
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CORE_SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer M5
bar_cells
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally
# The slices close M1 to M6 over their whole area, so the top's wires run
# in the spine and the channels, and on M7 over the slices. The tightest
# gcells lie in the spine where the slices' pins meet it, at 116% of their
# tracks without adjustment. Holding back a tenth of M2 to M6 brings them to
# 113%, and M7 keeps all of its tracks.
step "global route"
set_global_routing_layer_adjustment M2-M6 0.10
set_global_routing_layer_adjustment M7 0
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
global_route -congestion_report_file $build/reports/congestion_route.rpt -verbose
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
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $build/reports/route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)

# Repair hold again on the extracted wires
# As in the slice, hold reads about 10 ps worse on the extracted wires than
# on the global routes. New and moved cells get their nets routed again.
step "hold repair on extracted wires"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/5_route.spef
read_spef $build/5_route.spef
report_corner_slack
set signatures [net_signatures $block]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 10
detailed_placement
drop_changed_wires $block $signatures
global_route -end_incremental
filler_placement [fill_masters]
global_connect
check_placement -verbose
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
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
# The slices' own paths come from their timing views, so flat timing of
# the core is a separate check.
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
