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
file mkdir $folder
puts "bench: building [dict get $bench top]"
flush stdout
if {[catch {exec verilator {*}$options {*}$sources > $folder/build.log 2>@1}]} {
    puts [exec tail -30 $folder/build.log]
    puts "bench: FAIL (build)"
    exit 1
}
set binary $folder/obj/V[dict get $bench top]

# Run each set of plusargs from the repository root
set failed {}
set runs [listed $bench plusargs]
if {![llength $runs]} { set runs [list ""] }
foreach run $runs {
    set name [string map {+ "" " " ,} $run]
    if {$name eq ""} { set name default }
    set log $folder/[string map {= - , _} $name].log
    set started [clock milliseconds]
    catch {exec $binary {*}$run +period_ns=$period > $log 2>@1}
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
