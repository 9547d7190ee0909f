# Flat timing of the assembled core

source [file dirname [info script]]/../flow/platform.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set slices {u_slice_sw u_slice_se u_slice_nw u_slice_ne}
set failures {}

proc note {text} {
    puts "flat timing: $text"
    puts $::out $text
}

proc captured {script} {
    sta::redirect_string_begin
    uplevel 1 $script
    return [sta::redirect_string_end]
}

proc fail {text} {
    lappend ::failures $text
    note "FAIL $text"
}

file mkdir [file dirname $report]
set out [open $report w]
note "$mode mode, $corner corner, stage $::env(STAGE)"

# Read both levels and link the top with its hierarchy
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_liberty $sram_lib
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design -hier voq_core

# Read the parasitics, the slice's once for each instance
note "parasitics: $::env(PARASITICS)"
read_spef $::env(CORE_SPEF)
foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# Read the top's constraints
# Placement holds no clock tree, so clocks stay ideal until the tree exists.
# Once it does, the port budgets count from the mean clock arrival, as the
# constraints expect after the tree is built.
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CORE_SDC)
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
note "clocks: $::env(CLOCKS)"

# Report slack over the whole core
# Setup is judged at SS alone and hold at SS and FF.
proc worst_slack {delay} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    return [expr {[[lindex $ends 0] slack] * 1e12}]
}

set checks {hold min}
if {$corner eq "SS"} {
    set checks {setup max hold min}
}
foreach {check delay} $checks {
    set slack [worst_slack $delay]
    if {$slack eq ""} {
        fail "no $check path found"
        continue
    }
    note [format "%s worst slack %.1f ps" $check $slack]
    puts $out [format "FIGURE %s_%s_%s_ps %.1f" $check $mode $corner $slack]
    if {$slack < 0} {
        fail [format "%s misses by %.1f ps" $check [expr {-$slack}]]
    }
}
puts $out "\n---- worst paths, setup and hold"
foreach {check delay} $checks {
    puts $out [captured {report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 1}]
}

# Return the register paths that cross one slice's boundary
proc crossing_paths {slice direction delay} {
    set pins [get_pins $slice/* -filter "direction == $direction"]
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
    set crossing {}
    foreach end $ends {
        if {[get_property [get_property $end startpoint] is_port] || [get_property [get_property $end endpoint] is_port]} {
            continue
        }
        lappend crossing $end
    }
    return $crossing
}

# Return the arrival at the slice's side of a crossing (ps) and its port
# The point taken is the first one inside the slice (inbound) or the last
# one inside it (outbound), so the few microns of wire between the pin and
# that cell count to the top. Its net inside the slice is the port's net.
proc slice_side {end slice direction} {
    set found {}
    foreach point [get_property $end points] {
        # Clock network points carry no pin, so they are passed over
        if {[catch {get_property $point pin} pin] || $pin eq ""} continue
        if {![string match $slice/* [get_full_name $pin]]} continue
        set found [list [get_property $point arrival] [get_full_name [get_nets -of_objects $pin]]]
        if {$direction eq "input"} break
    }
    if {![llength $found]} {
        return {}
    }
    lassign $found arrival net
    return [list $arrival [string range $net [string length $slice/] end]]
}

# Read the slice budgets from the slice's constraints
# The file runs in an interpreter of its own, in which the delay commands
# only record the -max value given to each port pattern.
proc read_budgets {sdc} {
    set reader [interp create]
    $reader eval {
        set budgets {}
        proc get_ports {patterns} { return $patterns }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc record {kind arguments} {
            set index [lsearch $arguments -max]
            if {$index < 0} return
            foreach port [lindex $arguments end] {
                lappend ::budgets $kind $port [lindex $arguments [expr {$index + 1}]]
            }
        }
        proc set_input_delay {args} { record input $args }
        proc set_output_delay {args} { record output $args }
        proc unknown {args} { return "" }
    }
    set in [open $sdc]
    set text [read $in]
    close $in
    regsub -all -line {^\s*source\s.*$} $text "" text
    $reader eval $text
    set budgets [$reader eval {set budgets}]
    interp delete $reader
    return $budgets
}

# Return the budget of one slice port, the last pattern that matches
# A bus bit such as scan_in[7] is named exactly, and its brackets would read
# as a set of characters in a pattern.
proc port_budget {budgets direction port} {
    set found ""
    foreach {kind pattern value} $budgets {
        if {$kind eq $direction && ($pattern eq $port || [string match $pattern $port])} {
            set found $value
        }
    }
    return $found
}

# Return the clock arrival at the register that holds a path's start or end
# pin, at its clock pin's latest rising arrival (ps, the constraints' unit)
# The path end's source latency holds only the clock's source latency, not
# its network, so the arrival is read at the register's clock pin.
proc register_clock_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
        fail "[get_full_name $pin]: [llength $clock_pins] register clock pins on its cell"
        return 0.0
    }
    set arrival [get_property [lindex $clock_pins 0] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        fail "[get_full_name $pin]: no clock arrival"
        return 0.0
    }
    return $arrival
}

# Check each slice context against one set of slice budgets
# An inbound crossing takes the top's launch latency, clock to output and
# wire up to the slice, counted from the slice register's clock arrival. An
# outbound crossing takes the top's wire, its register's setup and the
# difference of the two clock arrivals.
set budgets [read_budgets $::env(SLICE_SDC)]
if {![llength $budgets]} {
    fail "no port delays found in $::env(SLICE_SDC)"
}
if {$mode eq "func" && $corner eq "SS"} {
    puts $out "\n---- slice budgets in each context (ps)"
    set least_margin ""
    set insertion {}
    set skews {}
    foreach slice $slices {
        foreach direction {input output} {
            set least ""
            set count 0
            foreach end [crossing_paths $slice $direction max] {
                set side [slice_side $end $slice $direction]
                if {![llength $side]} continue
                lassign $side pin_time port
                set budget [port_budget $budgets $direction $port]
                if {$budget eq ""} continue
                set launch [register_clock_arrival [get_property $end startpoint]]
                set capture [expr {[$end target_clk_delay] * 1e12}]
                if {$direction eq "input"} {
                    set top_side [expr {$pin_time - $capture}]
                } else {
                    set arrival [expr {[$end data_arrival_time] * 1e12}]
                    set top_side [expr {$arrival - $pin_time + [$end margin] * 1e12 + $launch - $capture}]
                }

                # Take insertion and skew from late arrivals at both ends
                # The budgets above set a late launch against an early capture,
                # which would count the derates into the skew.
                # Port-register clocks are judged on core_clk alone, since the
                # ring clock has a tree of its own.
                if {[get_name [get_property $end endpoint_clock]] eq "core_clk"} {
                    set capture_late [register_clock_arrival [get_property $end endpoint]]
                    set slice_clock [expr {$direction eq "input" ? $capture_late : $launch}]
                    set ends_named [format "%s to %s" \
                        [get_full_name [get_property $end startpoint]] \
                        [get_full_name [get_property $end endpoint]]]
                    lappend insertion [list $slice_clock $ends_named]
                    lappend skews [list [expr {abs($launch - $capture_late)}] $ends_named]
                }
                incr count
                set margin [expr {$budget - $top_side}]
                if {$least eq "" || $margin < $least} {
                    set least $margin
                    set least_text [format "%s, top side %.1f of %s" $port $top_side $budget]
                }
            }
            if {$least eq ""} {
                fail "$slice has no $direction crossing with a budget"
                continue
            }
            note [format "%s %s: %d crossings, least margin %.1f ps (%s)" $slice $direction $count $least $least_text]
            if {$least < 0} {
                fail [format "%s %s budget exceeded by %.1f ps (%s)" $slice $direction [expr {-$least}] $least_text]
            }
            if {$least_margin eq "" || $least < $least_margin} {
                set least_margin $least
            }
        }
    }
    if {$least_margin ne ""} {
        puts $out [format "FIGURE slice_budget_margin_ps %.1f" $least_margin]
    }

    # Report insertion and skew at the slices' port registers
    if {$::env(CLOCKS) eq "propagated" && [llength $insertion]} {
        set insertion [lsort -real -index 0 $insertion]
        set skews [lsort -real -index 0 -decreasing $skews]
        lassign [lindex $insertion 0] low low_ends
        lassign [lindex $insertion end] high high_ends
        lassign [lindex $skews 0] skew skew_ends
        note [format "slice port registers: insertion %.1f to %.1f ps, largest skew across a crossing %.1f ps" $low $high $skew]
        note "  least insertion: $low_ends"
        note "  most insertion: $high_ends"
        note "  largest skew: $skew_ends"
        puts $out [format "FIGURE port_insertion_min_ps %.1f" $low]
        puts $out [format "FIGURE port_insertion_max_ps %.1f" $high]
        puts $out [format "FIGURE port_crossing_skew_ps %.1f" $skew]
    } else {
        note "slice port registers: no insertion or skew, because the clocks are ideal"
    }
}

# Report the worst crossings of the slice boundary
puts $out "\n---- worst paths across the slice boundary"
foreach {check delay} $checks {
    foreach direction {input output} {
        set worst ""
        foreach slice $slices {
            set ends [crossing_paths $slice $direction $delay]
            if {[llength $ends] && ($worst eq "" || [[lindex $ends 0] slack] < [$worst slack])} {
                set worst [lindex $ends 0]
            }
        }
        if {$worst eq ""} {
            fail "no $direction crossing found for $check"
            continue
        }
        note [format "%s %s crossing: worst slack %.1f ps" $check [dict get {input inbound output outbound} $direction] \
            [expr {[$worst slack] * 1e12}]]
        puts $out [captured {report_checks -from [get_property $worst startpoint] \
            -to [get_property $worst endpoint] -path_delay $delay -digits 1}]
    }
}

close $out
if {[llength $failures]} {
    puts "flat timing: FAIL $mode $corner, [llength $failures] faults"
    exit 1
}
puts "flat timing: PASS $mode $corner"
