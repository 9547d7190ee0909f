# Testbench build and runs

package require json

lassign $argv design_file folder threads models

set in [open $design_file]
set design [json::json2dict [read $in]]
close $in
set bench [dict get $design bench]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]

proc listed {table key} {
    if {[dict exists $table $key] && [dict get $table $key] ne "null"} { return [dict get $table $key] }
    return {}
}

# Build the bench with the design
set options [list --binary --timing -j $threads -Wno-fatal --top-module [dict get $bench top] -Mdir $folder/obj]
foreach dir [concat [listed $design inc] [listed $bench inc]] { lappend options -I$dir }
foreach define [concat [listed $design defines] [listed $bench defines]] { lappend options -D$define }
set timescale [listed $bench timescale]
if {$timescale ne ""} { lappend options --timescale $timescale }
set sources [concat [dict get $design files] $models [dict get $bench files]]

# Take other sources, options and runs for a netlist
# BENCH_SOURCES replaces the design's files and models, BENCH_OPTIONS adds
# to the build, BENCH_RUN_OPTIONS to every run, and BENCH_RUNS (runs apart
# by semicolons) replaces the design's runs.
if {[info exists ::env(BENCH_SOURCES)]} {
    set sources [concat $::env(BENCH_SOURCES) [dict get $bench files]]
}
if {[info exists ::env(BENCH_OPTIONS)]} {
    lappend options {*}$::env(BENCH_OPTIONS)
}
set run_options {}
if {[info exists ::env(BENCH_RUN_OPTIONS)]} {
    set run_options $::env(BENCH_RUN_OPTIONS)
}
file mkdir $folder
puts "bench: building [dict get $bench top]"
flush stdout
set started [clock milliseconds]
if {[catch {exec verilator {*}$options {*}$sources > $folder/build.log 2>@1}]} {
    set in [open $folder/build.log]
    set errors [lsearch -all -inline -regexp [split [read $in] \n] {^%Error}]
    close $in
    puts [join [lrange $errors 0 9] \n]
    puts "bench: FAIL (build)"
    exit 1
}
puts [format "bench: built in %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
set binary $folder/obj/V[dict get $bench top]

# Run each set of plusargs from the repository root
set failed {}
set runs [listed $bench plusargs]
if {[info exists ::env(BENCH_RUNS)]} {
    set runs [split $::env(BENCH_RUNS) \;]
}
if {![llength $runs]} { set runs [list ""] }
foreach run $runs {
    set name [string map {+ "" " " ,} $run]
    if {$name eq ""} { set name default }
    set log $folder/[string map {= - , _} $name].log
    set started [clock milliseconds]
    catch {exec $binary {*}$run {*}$run_options +period_ns=$period > $log 2>@1}
    set seconds [expr {([clock milliseconds] - $started) / 1000.0}]
    set in [open $log]
    set lines [split [string trimright [read $in]] \n]
    close $in

    # Skip the simulator's own closing lines after the bench's verdict
    set verdict [lsearch -inline -not -all -regexp $lines {^- }]
    set passed [expr {[lindex $verdict end] eq "BENCH PASS"
        && ![llength [lsearch -all -regexp $lines {BENCH FAIL|%Error|Assertion failed}]]}]
    foreach figure [lsearch -all -inline -regexp $lines {^FIGURE }] { puts "  $figure" }
    puts [format "bench: %-40s %s (%.1f s)" $name [expr {$passed ? "pass" : "FAIL"}] $seconds]
    flush stdout
    if {!$passed} { lappend failed $name }
}

if {[llength $failed]} {
    puts "bench: FAIL ([llength $failed] of [llength $runs] runs: [join $failed {, }])"
    exit 1
}
puts "bench: PASS ([llength $runs] runs)"
