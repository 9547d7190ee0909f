# Slice abstract and timing view

source [file dirname [info script]]/../platform.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(SLICE_BUILD)
set corner $::env(CORNER)
set folder $build/abstract
file mkdir $folder

# Read the routed slice at one corner
# Each view is written in a session of its own corner, because with several
# corners loaded every view takes the slow clock-to-output. The constraints
# are read without their port drivers (DRIVER_FREE), which the view would
# otherwise count into every arc.
step "read routed slice at $corner"
if {![info exists ::env(DRIVER_FREE)]} {
  error "the timing view needs the constraints without port drivers (DRIVER_FREE)"
}
read_platform $corner
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the timing view
write_timing_model -library_name voq_slice_$corner -cell_name voq_slice $folder/voq_slice_$corner.lib

# Write the mean clock arrival at the registers
# The top balances its own registers against these, and the slice's port
# budgets count from them.
set channel [open $folder/voq_slice_$corner.latency w]
foreach clock {core_clk ring_clk} {
  set latency [mean_clock_arrival $clock]
  puts $channel "$clock $latency"
  puts [format "  %s mean arrival %.1f ps at %s" $clock $latency $corner]
}
close $channel

# Write the abstract once
# Every layer the slice uses is closed over its whole area, so the top
# routes over it on M7 alone and reaches the pins at the edge.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/voq_slice.lef
}
step "abstract written"
