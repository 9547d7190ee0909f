# Targets across both levels

lassign $argv slice_figures core_figures flat_report
set failures 0

proc read_figures {file pattern} {
    set figures [dict create]
    if {![file exists $file]} {
        return $figures
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp $pattern $line -> name value]} {
            dict set figures $name $value
        }
    }
    close $in
    return $figures
}

proc judge {name value limit passed} {
    puts [format "targets: %-28s %10s   %-24s %s" $name $value $limit [expr {$passed ? "pass" : "FAIL"}]]
    if {!$passed} {
        incr ::failures
    }
}

# Share of SLVT cells over all levels
# The slice's cells count once for each of its four instances.
set slice [read_figures $slice_figures {^(\S+) (\S+)$}]
set core [read_figures $core_figures {^(\S+) (\S+)$}]
if {[dict exists $slice cells] && [dict exists $core cells]} {
    set cells [expr {4 * [dict get $slice cells] + [dict get $core cells]}]
    set slvt [expr {4 * [dict get $slice slvt_cells] + [dict get $core slvt_cells]}]
    set share [expr {100.0 * $slvt / $cells}]
    judge slvt_share_all_pct [format %.1f $share] "at most 35" [expr {$share <= 35.0}]
} else {
    judge slvt_share_all_pct none "at most 35" 0
}

# Slice budgets and port registers in the flat run
# The slice budgets allow 55 ps of port-register skew at each level (5% of
# the period), so the port registers of all four slices must lie within
# 55 ps of one another and the two ends of a crossing within 110 ps.
set flat [read_figures $flat_report {^FIGURE (\S+) (\S+)$}]
if {[dict exists $flat slice_budget_margin_ps]} {
    set margin [dict get $flat slice_budget_margin_ps]
    judge slice_budget_margin_ps $margin "at least 0" [expr {$margin >= 0}]
} else {
    judge slice_budget_margin_ps none "at least 0" 0
}
if {[dict exists $flat port_insertion_max_ps]} {
    set spread [expr {[dict get $flat port_insertion_max_ps] - [dict get $flat port_insertion_min_ps]}]
    judge port_insertion_spread_ps [format %.1f $spread] "at most 55" [expr {$spread <= 55.0}]
    set skew [dict get $flat port_crossing_skew_ps]
    judge port_crossing_skew_ps $skew "at most 110" [expr {$skew <= 110.0}]
    puts [format "targets: insertion at the slices' port registers %s to %s ps" \
        [dict get $flat port_insertion_min_ps] [dict get $flat port_insertion_max_ps]]
} else {
    judge port_insertion_spread_ps none "at most 55" 0
    judge port_crossing_skew_ps none "at most 110" 0
    puts "targets: no insertion delay in $flat_report, which needs a clock tree"
}

exit [expr {$failures > 0}]
