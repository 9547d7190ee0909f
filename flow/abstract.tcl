# Timing view of a routed level

# The level's script sets build, sdc, top, extra_lefs and extra_libs before
# it sources this one, and writes its own abstract afterwards.

source [file dirname [info script]]/platform.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CORNER)
set folder $build/abstract
file mkdir $folder

# Read the routed level at one corner
# Each view is written in a session of its own corner, because with several
# corners loaded every view takes the slow clock-to-output. The constraints
# are read without their port drivers (DRIVER_FREE), which the view would
# otherwise count into every arc.
step "read routed $top at $corner"
if {![info exists ::env(DRIVER_FREE)]} {
  error "the timing view needs the constraints without port drivers (DRIVER_FREE)"
}
read_platform $corner $extra_lefs $extra_libs
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

# Write the timing view
write_timing_model -library_name ${top}_$corner -cell_name $top $folder/${top}_$corner.lib

# Write the mean clock arrival at the registers
# The level above balances its own registers against these, and the port
# budgets count from them.
set channel [open $folder/${top}_$corner.latency w]
foreach clock {core_clk ring_clk} {
  set latency [mean_clock_arrival $clock]
  puts $channel "$clock $latency"
  puts [format "  %s mean arrival %.1f ps at %s" $clock $latency $corner]
}
close $channel
