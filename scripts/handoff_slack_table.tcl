# Port slack under both sets of constraints

# Read every session's port table
# Each file is LEVEL.MODE.CORNER.SET.tsv and holds one line a port and
# check: interface, port, setup or hold, and the slack in ps.
lassign $argv folder
set worst [dict create]
set timed [dict create]
set failures {}
foreach file [lsort [glob -nocomplain $folder/*.tsv]] {
    lassign [split [file rootname [file tail $file]] .] level mode corner set_name
    set in [open $file]
    foreach line [split [string trim [read $in]] \n] {
        if {$line eq ""} continue
        lassign $line group port check slack
        dict set timed $level $mode $corner $set_name $port $check 1
        set key [list $level $mode $group $check $set_name]
        if {![dict exists $worst {*}$key] || $slack < [lindex [dict get $worst {*}$key] 0]} {
            dict set worst {*}$key [list $slack $corner $port]
        }
        if {$set_name eq "handoff" && $slack < 0} {
            lappend failures [format "%s %s %s %s %s misses by %.1f ps" $level $mode $corner $port $check [expr {-$slack}]]
        }
    }
    close $in
}
if {![dict size $worst]} {
    puts "handoff slack: no port tables in $folder"
    exit 1
}

# Check that the hand-off constraints time every port that sign-off times
dict for {level modes} $timed {
    dict for {mode corners} $modes {
        dict for {corner sets} $corners {
            if {![dict exists $sets signoff] || ![dict exists $sets handoff]} {
                lappend failures "$level $mode $corner has not run under both sets"
                continue
            }
            dict for {port checks} [dict get $sets signoff] {
                foreach check [dict keys $checks] {
                    if {![dict exists $sets handoff $port $check]} {
                        lappend failures "$level $mode $corner $port has no $check path under the hand-off constraints"
                    }
                }
            }
        }
    }
}

# Print the worst slack of each interface, every corner together
proc cell {entry} {
    if {$entry eq ""} {
        return "-"
    }
    lassign $entry slack corner
    return [format "%.1f %s" $slack $corner]
}

set out [open $folder/slack.txt w]
set columns {setup signoff setup handoff hold signoff hold handoff}
dict for {level modes} $worst {
    dict for {mode groups} $modes {
        set lines {}
        lappend lines [format "%-10s %-6s %-18s %12s %12s %12s %12s  %s" level mode interface \
            "setup s/o" "setup h/o" "hold s/o" "hold h/o" "worst hand-off ports"]
        dict for {group checks} $groups {
            set cells {}
            set ports {}
            foreach {check set_name} $columns {
                set entry ""
                if {[dict exists $checks $check $set_name]} {
                    set entry [dict get $checks $check $set_name]
                    if {$set_name eq "handoff"} {
                        lappend ports [lindex $entry 2]
                    }
                }
                lappend cells [cell $entry]
            }
            lappend lines [format "%-10s %-6s %-18s %12s %12s %12s %12s  %s" $level $mode $group {*}$cells [join $ports ", "]]
        }
        foreach line $lines {
            puts "handoff slack: $line"
            puts $out $line
        }
        puts $out ""
    }
}
close $out

if {[llength $failures]} {
    foreach failure $failures {
        puts "handoff slack: FAIL $failure"
    }
    exit 1
}
puts "handoff slack: PASS, every port meets the hand-off constraints"
