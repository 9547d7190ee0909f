# Salon-VOQ equivalence check

lassign $argv top netlist hints work wall threads clocks resets libs sources include blackboxes

proc step {text} { puts "equiv: $text"; flush stdout }

# Prepare a real folder, since eqcheck refuses links and inputs beside its job
set work [file normalize $work]
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in
file mkdir $work/in
step "working in $work"

# Copy the libraries, unpacked
set liberty {}
foreach lib $libs {
    set name [file rootname [file tail $lib]]
    if {[file extension $lib] eq ".gz"} {
        exec gzip -dc $lib > $work/in/$name
    } else {
        set name [file tail $lib]
        file copy -force $lib $work/in/$name
    }
    lappend liberty in/$name
}

# Take the scan outputs off a copy of the netlist
#
# The RTL ties scan_out low and layout stitches the chains onto it, so the
# port is compared on neither side. Its nets stay as plain wires.
set in [open $netlist]
set text [read $in]
close $in
if {![regsub {,\s*scan_out\s*\)\s*;} $text ");" text]} {
    regsub {([(,])\s*scan_out\s*,} $text {\1} text
}
regsub -line {^(\s*)output(\s+\[[0-9]+:0\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text
set out [open $work/in/net.v w]
puts -nonewline $out $text
close $out

# Copy the synthesis hints
file copy -force $hints $work/in/st

# Write the reference from the RTL
step "writing the reference of $top"
set ref_args [list --top $top --threads $threads -I $include --remove-port scan_out \
    -o $work/in/ref.v --findings $work/in/ref.findings]
foreach lib $libs { lappend ref_args --lib $lib }
foreach module $blackboxes { lappend ref_args --blackbox $module }
exec gatesyn ref {*}$ref_args {*}$sources >@ stdout 2>@ stderr
set in [open $work/in/ref.findings]
set findings [lsearch -all -inline -not -regexp [split [read $in] \n] {^(wire|memory|module|file|box) |^$}]
close $in
if {[llength $findings]} { step "reference findings:\n[join $findings \n]" }

# Let an x of the RTL take any value where the reference holds one
#
# Under golden_x free the netlist must agree with every value of such an x,
# which it cannot, and the search then runs out of time without an answer.
set golden_x free
set unknowns [lsearch -all -inline -regexp $findings {^(x|undriven|full_case|parallel_case) }]
if {[llength $unknowns]} {
    set golden_x dont_care
    step "golden_x dont_care, because of [join $unknowns {; }]"
}

# Write the job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $liberty { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
puts $job "control_rule: off"
puts $job "reset: {[join [lmap {name level} $resets { string cat "$name: $level" }] {, }]}"
puts $job "reset_cycles: 2"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/st'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $wall"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# Run it; only exit 0 passes
step "proving $netlist against the RTL"
cd $work
set code [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$code} {
    set status [lindex [dict get $options -errorcode] 2]
    if {$status eq ""} { set status 5 }
    step "FAIL (exit $status)"
    exit $status
}
step "PASS"
