# Clock arrivals of a routed level

source [file dirname [info script]]/../flow/platform.tcl
set_thread_count $::env(FLOW_THREADS)
set corner $::env(CORNER)
set level $::env(LEVEL)
set extra_libs [lmap pattern $::env(EXTRA_LIBS) { format $pattern $corner }]

# Read the routed level at one corner
# The constraints are read whole, port drivers included, as the sign-off
# command and the level above read them, because the clock port's driver
# moves every arrival.
step "read routed $level at $corner"
if {[info exists ::env(DRIVER_FREE)]} {
  error "the arrivals are measured with the port drivers: unset DRIVER_FREE"
}
read_platform $corner $::env(EXTRA_LEFS) $extra_libs
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the early and late arrival at each clock's reference register
# The sign-off constraints count the port delays from the register whose
# arrival lies nearest the mean, so both of its arrivals are written.
set channel [open $::env(ARRIVAL_FILE) w]
foreach clock {core_clk ring_clk} {
  set pin [lindex [at_mean_arrival $clock] 3]
  if {$pin eq ""} {
    error "$clock has no register arrival; is the clock tree built?"
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  puts $channel [list $clock $early $late [get_full_name $pin]]
  puts [format "  %s %s early %.1f late %.1f ps at %s, %s" $level $clock $early $late $corner [get_full_name $pin]]
}
close $channel
