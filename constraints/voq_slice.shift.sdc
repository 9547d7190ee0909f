# Scheduler slice, scan shift mode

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

# Port budgets
# Ports behind a register of the top have 40% of the period outside. The
# scan and ring ports run straight to another slice or to a core port,
# which has 40% of its own, so they have 60% outside and leave the wire 20%.
set top_ps 4000
set straight_ps 6000

# Core clock ports
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {core_reset enq_valid enq_index* enq_length* fgrant_* lgrant_* fcredit lcredit lcredit_port* port_shaped* port_over_rate* creq_credit test_mode}]
set core_outputs [get_ports {enq_credit foffer_* loffer_* creq_valid creq_index* creq_state* ready}]
set_input_delay {*}$core_outside -max $top_ps $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $top_ps $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Core clock scan ports
# The stitching puts the one ring-clock chain on the highest scan pair, so
# scan_in[7] and scan_out[7] are timed with the ring clock ports below.
set scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $straight_ps $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $straight_ps $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Ring clock ports
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[7]}]
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_input_delay {*}$ring_outside -max $top_ps [get_ports ring_reset]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_reset]
set_input_delay {*}$ring_outside -max $straight_ps $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $straight_ps $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Clock domain crossings
#
# Chains stay within one clock and each chain's scan ports are timed on that
# clock, so only the ring node's handshake crosses. Bound it to one period,
# clock latency aside, and leave hold unchecked across the two clocks.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 10000
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 10000
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
