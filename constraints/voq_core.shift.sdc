# Scheduler core, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the chains in shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
if {![info exists ::env(DRIVER_FREE)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its arcs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan chains by clock
# The stitching puts the one ring-clock chain of each level on its highest
# scan pair: chain 7 of each slice (core chains 7, 15, 23 and 31) and chain
# 39 of the top. Each chain's ports are timed on its own clock.
set ring_chains {7 15 23 31 39}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain in $ring_chains} {
        lappend ring_scan_in "scan_in\[$chain\]"
        lappend ring_scan_out "scan_out\[$chain\]"
    } else {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}

# Core clock ports, 40% of the period
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports [concat {enq_valid enq_queue* enq_length* fgrant_* lgrant_* deq_ready creq_ready scan_en test_mode} $core_scan_in]]
set core_outputs [get_ports [concat {enq_ready deq_valid deq_queue* deq_bytes* deq_path creq_valid creq_queue* creq_state*} $core_scan_out]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring clock ports, 40% of the period
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports [concat ring_in_* $ring_scan_in]]
set ring_outputs [get_ports [concat ring_out_* $ring_scan_out]]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
#
# In test mode the resets bypass their asynchronous clears and are sampled as
# data by the second synchroniser stages, so they are still bounded by one
# period rather than given a clocked budget.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 10000
set_false_path -hold -from $reset_inputs

# Clock domain crossings
#
# Chains stay within one clock and each chain's scan ports are timed on that
# clock, so only the ring node's handshake crosses. Bound it to one period,
# clock latency aside, and leave hold unchecked across the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 10000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
