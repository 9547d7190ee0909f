# Port slack of a hand-off level

source [file dirname [info script]]/../flow/platform.tcl
set_thread_count $::env(FLOW_THREADS)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set set_name $::env(SET)
set case "$level $mode $corner, $set_name constraints"
puts "handoff timing: $case from $::env(SDC)"

# Ports of each interface
set interfaces(voq_core) {
    "enqueue reports"   {enq_*}
    "fabric grants"     {fgrant_*}
    "local grants"      {lgrant_*}
    "dequeue commands"  {deq_*}
    "credit requests"   {creq_*}
    "register ring"     {ring_in_* ring_out_*}
    "scan"              {scan_* test_mode}
    "resets"            {core_rst_n ring_rst_n}
}
set interfaces(voq_slice) {
    "enqueue reports"   {enq_*}
    "fabric grants"     {fgrant_*}
    "local grants"      {lgrant_*}
    "source credits"    {fcredit lcredit lcredit_port*}
    "shaping"           {port_shaped* port_over_rate*}
    "offers"            {foffer_* loffer_*}
    "credit requests"   {creq_*}
    "ready"             {ready}
    "register ring"     {ring_in_* ring_out_*}
    "scan"              {scan_* test_mode}
    "resets"            {core_reset ring_reset}
}

# Read the level
# The core's slices are instances of the slice's timing view, as the core's
# own sign-off times them.
set extra_libs [lmap pattern $::env(EXTRA_LIBS) { format $pattern $corner }]
read_platform $corner $::env(EXTRA_LEFS) $extra_libs
read_verilog $::env(NETLIST)
link_design $level
set ::clock_tree_built 1
set ::env(VOQ_CORNER) $corner

# Read the parasitics before and after the constraints
# The sign-off procedure picks its reference register when the constraints
# are read, so the wires must already be there, and the port loads of the
# constraints are timed only once the parasitics are read again.
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Return a port's worst slack for one check, or INF where no path is timed
# A port held by case analysis can read a slack of 0 with no path through it,
# so a slack that is not positive is taken from the worst path instead.
proc port_slack {object property delay} {
    set slack [get_property $object $property]
    if {$slack eq "INF" || $slack > 0} {
        return $slack
    }
    set ends [find_timing_paths -through $object -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return INF
    }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Take each port's worst setup and hold slack
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set table [open $::env(TABLE) w]
set misses {}
set worst [dict create]
set ports [lmap object [concat [all_inputs] [all_outputs]] { get_full_name $object }]
foreach port [lsort -dictionary $ports] {
    if {$port in $clock_ports} continue
    set group ""
    foreach {name patterns} $interfaces($level) {
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set group $name
            }
        }
    }
    if {$group eq ""} {
        error "$port belongs to no interface"
    }
    set object [get_ports $port]
    foreach check {setup hold} property {slack_max slack_min} delay {max min} {
        set slack [port_slack $object $property $delay]
        if {$slack eq "INF"} continue
        puts $table [list $group $port $check $slack]
        if {$slack < 0} {
            lappend misses [format "%s %s %.1f ps" $port $check $slack]
        }
        if {![dict exists $worst $group $check] || $slack < [lindex [dict get $worst $group $check] 0]} {
            dict set worst $group $check [list $slack $port]
        }
    }
}
close $table

# Report the worst port of each interface and its path
set report [open $::env(REPORT) w]
puts $report "$case"
foreach {group patterns} $interfaces($level) {
    foreach check {setup hold} delay {max min} {
        if {![dict exists $worst $group $check]} {
            puts [format "  %-18s %-5s no timed path" $group $check]
            continue
        }
        lassign [dict get $worst $group $check] slack port
        puts [format "  %-18s %-5s %8.1f ps  %s" $group $check $slack $port]
        with_output_to_variable path {
            report_checks -through [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 1
        }
        puts $report "\n---- $group, $check, $port\n$path"
    }
}
close $report

# Stop on a port that misses the hand-off constraints
if {$set_name eq "handoff" && [llength $misses]} {
    foreach miss $misses {
        puts "handoff timing: miss $miss"
    }
    puts "handoff timing: FAIL $case, [llength $misses] misses"
    exit 1
}
puts "handoff timing: done $case, [llength $misses] misses"
