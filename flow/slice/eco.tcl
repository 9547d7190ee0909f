# Slice timing ECO

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../report.tcl
source [file dirname [info script]]/../reroute.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(SLICE_BUILD)
set spef_folder $::env(SPEF_FOLDER)

step "read routed slice"
read_platform_corners {SS FF}
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_values
bar_cells
set block [ord::get_db_block]

# Read the sign-off parasitics of each corner
# Sign-off writes one file a corner. A missing file, or one older than the
# routed database, stops the ECO, because repair on parasitics of another
# layout would undo what sign-off measured.
foreach corner {SS FF} {
  set spef $spef_folder/$corner.spef
  if {![file exists $spef]} {
    error "no sign-off parasitics for $corner in $spef_folder"
  }
  if {[file mtime $spef] < [file mtime $build/6_final.odb]} {
    error "$spef is older than $build/6_final.odb: run sign-off on the routed slice first"
  }
  read_spef -corner $corner $spef
}
report_corner_slack

# Stop when nothing fails
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_violations == 0} {
  step "no violations: the routed database stands"
  exit
}
puts [format "  setup %.1f ps, hold %.1f ps, %d slew and load violations" \
  [expr {1e12 * $setup_slack}] [expr {1e12 * $hold_slack}] $limit_violations]

# Repair on the sign-off parasitics
# Fillers come out so that new and resized cells find room. Every net whose
# pins changed or moved loses its wires and is routed again.
step "repair"
set signatures [net_signatures $block]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
drop_changed_wires $block $signatures
global_route -end_incremental

# Fill again and route the touched nets
step "detailed route"
filler_placement [fill_masters]
global_connect
check_placement -verbose
file mkdir $build/eco
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $build/eco/route_drc.rpt -verbose 1
set_thread_count $::env(FLOW_THREADS)

# Write the patched views beside the routed ones
write_db $build/eco/6_final.odb
write_def $build/eco/6_final.def
write_verilog $build/eco/6_final.v
step "ECO written"
