# Stand-alone constraints for the chip

# Read the arguments
# The procedure that finds the register nearest the mean clock arrival is
# dropped, and every port delay that counted from that register takes its
# measured early or late arrival at the reader's corner instead.
lassign $argv source_file latency_folder out_file
set level [lindex [split [file tail $source_file] .] 0]
set corners {SS TT FF}

# Read the arrivals of every corner
set arrivals [dict create]
foreach corner $corners {
    set in [open $latency_folder/${level}_$corner.latency]
    foreach line [split [string trim [read $in]] \n] {
        lassign $line clock early late
        dict set arrivals $corner $clock [list [format %.1f $early] [format %.1f $late]]
    }
    close $in
}
puts "handoff sdc: $level arrivals $arrivals"

# Write the arrival table in place of the procedure
proc arrival_table {} {
    set lines {}
    lappend lines "# Clock arrival at the registers (ps)"
    lappend lines "#"
    lappend lines "# Each port budget counts from the clock's arrival at the register nearest"
    lappend lines "# the mean, as the routed layout gives it at each corner. The register"
    lappend lines "# outside shares no clock path with that register, so each check takes the"
    lappend lines "# arrival that is worse for it. Inputs add the late arrival to the maximum"
    lappend lines "# delay and the early one to the minimum. Outputs take the early one off the"
    lappend lines "# maximum and the late one off the minimum."
    lappend lines "#"
    lappend lines "# Set VOQ_CORNER to SS, TT or FF in the environment before reading this"
    lappend lines "# file, or SS is taken."
    lappend lines "set voq_corner SS"
    lappend lines "if {\[info exists ::env(VOQ_CORNER)\]} {"
    lappend lines "    set voq_corner \$::env(VOQ_CORNER)"
    lappend lines "}"
    lappend lines "set voq_arrival \[dict get {"
    foreach corner $::corners {
        lappend lines "    $corner {[dict get $::arrivals $corner]}"
    }
    lappend lines "} \$voq_corner\]"
    return $lines
}

# Rewrite the constraints line by line
set in [open $source_file]
set lines [split [string trimright [read $in]] \n]
close $in
set out_lines [list [lindex $lines 0] "# Written by make handoff from $source_file"]
set references [dict create]
set replaced 0
foreach line [lrange $lines 1 end] {
    if {[regexp {^\s*source\s+\S*signoff\S*/sdc\.tcl\s*$} $line]} {
        lappend out_lines {*}[arrival_table]
        incr replaced
    } elseif {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent name clock]} {
        dict set references $name $clock
        lappend out_lines "${indent}set $name {-clock $clock}"
        lappend out_lines "${indent}lassign \[dict get \$voq_arrival $clock\] ${name}_early ${name}_late"
    } elseif {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} $line \
                   -> indent command name side value rest]} {
        if {![dict exists $references $name]} {
            error "$source_file: $name is not a clock arrival: $line"
        }
        switch -- $command,$side {
            set_input_delay,-max { set term "+ \$${name}_late" }
            set_input_delay,-min { set term "+ \$${name}_early" }
            set_output_delay,-max { set term "- \$${name}_early" }
            set_output_delay,-min { set term "- \$${name}_late" }
        }
        lappend out_lines "${indent}$command {*}\$$name $side \[expr {$value $term}\] $rest"
    } else {
        lappend out_lines $line
    }
}
if {$replaced != 1} {
    error "$source_file: expected one source line of the arrival procedure, found $replaced"
}

# Stop on any trace of the procedure that is left
foreach line $out_lines {
    if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/|^\s*source\s} $line]} {
        error "$source_file: still needs the arrival procedure: $line"
    }
}

set out [open $out_file.tmp w]
puts $out [join $out_lines \n]
close $out
file rename -force $out_file.tmp $out_file
puts "handoff sdc: wrote $out_file"
