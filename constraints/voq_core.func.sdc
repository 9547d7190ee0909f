# Scheduler core, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test mode off
set_case_analysis 0 [get_ports test_mode]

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

# Enqueue reports and grants
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {enq_valid enq_queue* enq_length* fgrant_* lgrant_*}]
set_input_delay {*}$core_outside -max 500 $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_output_delay {*}$core_outside -max 500 [get_ports enq_ready]
set_output_delay {*}$core_outside -min 0 [get_ports enq_ready]

# Dequeue commands
set_input_delay {*}$core_outside -max 440 [get_ports deq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports deq_ready]
set dequeue_outputs [get_ports {deq_valid deq_queue* deq_bytes* deq_path}]
set_output_delay {*}$core_outside -max 440 $dequeue_outputs
set_output_delay {*}$core_outside -min 0 $dequeue_outputs

# Credit requests
set_input_delay {*}$core_outside -max 610 [get_ports creq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports creq_ready]
set request_outputs [get_ports {creq_valid creq_queue* creq_state*}]
set_output_delay {*}$core_outside -max 610 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# Scan chains by clock
# The stitching puts the one ring-clock chain of each level on its highest
# scan pair: chain 7 of each slice (core chains 7, 15, 23 and 31) and chain
# 39 of the top. Each chain's ports are timed on its own clock, at 40% of
# its period.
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

# Core clock scan ports
set scan_inputs [get_ports [concat scan_en $core_scan_in]]
set scan_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 444 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 444 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# Ring clock scan ports
set_input_delay {*}$ring_outside -max 1600 [get_ports $ring_scan_in]
set_input_delay {*}$ring_outside -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 1600 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0 [get_ports $ring_scan_out]

# Asynchronous resets
#
# Both resets assert asynchronously and are released through their
# synchronisers. Bound them by one core period rather than a clocked budget.
set reset_inputs [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_inputs 1111
set_false_path -hold -from $reset_inputs

# Clock domain crossings
#
# The ring node's four-phase handshake crosses through voq_sync, and the
# address, data and reply words it qualifies are held steady until the far
# side has seen the request. Bound every ring-to-core and core-to-ring path to
# one core period, clock latency aside, so that the words settle before the
# synchronised request. Hold is not checked across the two clocks. No
# scan_in or scan_out port is among these paths, because each is timed on the
# clock of its own chain.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1111
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan enable into the ring domain
#
# scan_en is timed against core_clk but also reaches the ring-clock scan
# flops of the top and the slices. It only changes when the tester enters or
# leaves shift, many cycles away from any clock edge that uses it, so bound
# that crossing by half a ring period instead of one core period, and leave
# its hold unchecked like the other crossings.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk] 2000
