# Slice checks through global placement

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../scan.tcl
source [file dirname [info script]]/../checks.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(SLICE_BUILD)
set folder $build/check
file mkdir $folder

step "read power grid"
read_platform SS
read_db $build/2_pdn.odb
watch_empty_queries
read_sdc $::env(SLICE_SDC)
set_wire_values
bar_cells
set block [ord::get_db_block]

step "global placement"
global_placement -timing_driven -density 0.55 -random_seed 1
stitch_scan_chains $block {ring_clk u_ring_node.ring_out_frame}
global_connect
write_verilog $folder/global.v

step "checks"
check_empty_queries
check_unconstrained_endpoints $folder
check_macros $block
check_supplies $block $folder global
finish_checks
