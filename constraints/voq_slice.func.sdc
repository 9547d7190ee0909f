# Scheduler slice, functional mode

source /opt/signoff/sdc.tcl

# Slice port budgets
# Both core-clock budgets are 400 ps. The top's side of a crossing needs
# about 215 ps at SS, with its station register within about 45 um of wire
# of the pin. The ring runs from slice to slice with no register between, so
# each slice keeps 40% of the ring period inside and its ring ports have 60%
# outside, which leaves the wire 20%. The ring reset comes from a register
# of the top and has 40%. Scan ports take the core's 40% plus about 150 ps
# of top-level wire. The ring-clock chain's ports run straight to a core
# port with 40% of the ring period, so they take the ring ports' 60%.
set slice_input_ps 400
set slice_output_ps 400
set ring_ps 2400
set ring_reset_ps 1600
set scan_ps 600

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test mode off
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
#
# Timing views are written with DRIVER_FREE set, because the view would
# otherwise count the clock port's driver into every arc.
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

# Core clock interfaces
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_reset enq_valid enq_index* enq_length* fgrant_* lgrant_* fcredit lcredit lcredit_port* port_shaped* port_over_rate* creq_credit}]
set core_outputs [get_ports {enq_credit foffer_* loffer_* creq_valid creq_index* creq_state* ready}]
set_input_delay {*}$core_outside -max $slice_input_ps $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $slice_output_ps $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Core clock scan ports
# The stitching puts the one ring-clock chain on the highest scan pair, so
# scan_in[7] and scan_out[7] are timed with the ring clock interface below.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_ps $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_ps $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Ring clock interface and the ring-clock chain's scan ports
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring_outside -max $ring_ps $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_input_delay {*}$ring_outside -max $ring_reset_ps [get_ports ring_reset]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_reset]
set_output_delay {*}$ring_outside -max $ring_ps $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Clock domain crossings
#
# The ring node's four-phase handshake crosses through voq_sync, and the
# address, data and reply words it qualifies are held steady until the far
# side has seen the request. Bound every ring-to-core and core-to-ring path to
# one core period, clock latency aside, so that the words settle before the
# synchronised request. Hold is not checked across the two clocks.
#
# The only other crossing is scan_en, timed on core_clk, into the SE pins of
# the ring-clock scan flops. It changes only when the tester enters or leaves
# shift, many cycles away from any clock edge that uses it, so it takes the
# same bound and no hold check. Every scan_in and scan_out port is timed on
# the clock of its own chain and keeps its hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 1111
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 1111
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
