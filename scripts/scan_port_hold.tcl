# Hold checks on the ring-clock scan ports

source [file dirname [info script]]/../flow/platform.tcl
set_thread_count $::env(FLOW_THREADS)
set level $::env(LEVEL)
set mode $::env(MODE)
set constraint_set $::env(SET)
set label "$level $mode, $constraint_set constraints"
set failures 0

proc captured {script} {
    sta::redirect_string_begin
    uplevel 1 $script
    return [sta::redirect_string_end]
}

# Read the layout at the slow and fast corners
step "read $::env(DATABASE)"
read_platform_corners {SS FF} $::env(EXTRA_LEFS) $::env(EXTRA_LIBS)
read_db $::env(DATABASE)
set_wire_values
set_wire_rc -clock -layer M5
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "extracted ($::env(SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Read the constraints
# Once the tree is built, the port budgets count from the mean clock
# arrival, as in the flow and at sign-off.
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

set out [open $::env(REPORT) w]
puts $out "$label: $::env(SDC)"
puts $out "database $::env(DATABASE), parasitics $parasitics, clocks $::env(CLOCKS)"

# Summarize each port's worst hold and setup check
# A port of a ring-clock chain must have a hold check at both corners, and
# under the present constraints it must be against ring_clk.
set checks {}
foreach chain $::env(CHAINS) {
    lappend checks "scan_in\[$chain\]" -from "scan_out\[$chain\]" -to
}
puts $out "\n---- worst check through each port"
foreach {port side} $checks {
    foreach {check delay corner} {hold min FF hold min SS setup max SS} {
        set ends [find_timing_paths $side [get_ports $port] -path_delay $delay -corner $corner -group_path_count 1]
        if {![llength $ends]} {
            set line "$port: no $check check at $corner"
            if {$check eq "hold" && $constraint_set eq "after"} {
                incr failures
                set line "$line, FAIL"
            }
        } else {
            set end [lindex $ends 0]
            set launch [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            set clocks "[get_name $launch] to [get_name $capture]"
            set line [format "%s: %s at %s %+.1f ps, %s, %s to %s" $port $check $corner [get_property $end slack] $clocks \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            if {$check eq "hold" && $constraint_set eq "after" && $clocks ne "ring_clk to ring_clk"} {
                incr failures
                set line "$line, FAIL: not timed on ring_clk"
            }
        }
        puts "scan port hold: $label: $line"
        puts $out $line
    }
}

# Write the hold paths at the fast corner
# Where no hold check is found, the setup check at the slow corner follows,
# to show that the path exists and what bounds it.
puts $out "\n---- hold paths at FF"
foreach {port side} $checks {
    puts $out "\nhold $side $port at FF"
    set text [captured {report_checks $side [get_ports $port] -path_delay min -corner FF \
        -format full_clock_expanded -fields {slew cap} -digits 1}]
    puts $out $text
    if {[string match "*No paths found*" $text]} {
        puts $out "setup $side $port at SS"
        puts $out [captured {report_checks $side [get_ports $port] -path_delay max -corner SS \
            -format full_clock_expanded -digits 1}]
    }
}
close $out

if {$failures} {
    puts "scan port hold: FAIL $label, $failures checks missing"
    exit 1
}
puts "scan port hold: written $::env(REPORT)"
