# Core ECO: final views

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../report.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(ECO_BUILD)
set sdc $::env(CORE_SDC)
set abstract $::env(SLICE_BUILD)/abstract

step "read routed ECO"
read_platform_corners {SS FF} [list $abstract/voq_slice.lef] [list $abstract/voq_slice_%s.lib]
read_db $build/5_eco_route.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_wire_values
source [file dirname [info script]]/eco_reports.tcl

# Check antennas
set antenna_violations [check_antennas -report_file $build/reports/eco_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations, and the kit has no diode"
}

# Write the final views
step "final views"
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Report timing on the extracted wires
step "reports"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_changed_paths $build/reports/eco_after.rpt
report_placed_timing $build/reports final
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $build/reports/final_electrical.rpt
puts "  slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
step "ECO written"
