# Salon-VOQ synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
set hints $::env(SYNTH_HINTS)
file delete -force $hints
file mkdir $reports $hints

set_thread_count $::env(SYNTH_THREADS)

# Read cells, standard cells first for the ps unit
read_lef $::env(SYNTH_LEFS)
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)

# Bar cells without a scan twin, latches and the stock platform's list
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its source name
#
# The sign-off register check pairs netlist flops with the RTL by name, and
# layout swaps each flop for its scan twin, so no flop may be merged, dropped
# or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) { lappend blackboxes -blackbox $module }
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$blackboxes {*}$::env(SYNTH_FILES)
link_design $top

# Keep the instantiated clock gates, also those held open
set_dont_touch [get_cells -hierarchical *.u_icg]

# Read the constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $hints
write_hints $hints
write_netlist -flat $out

# Report
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/paths.rpt
report_wns > $reports/wns.rpt
report_tns >> $reports/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
