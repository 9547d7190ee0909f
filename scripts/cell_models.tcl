# Cell models from Liberty

yosys -import
set models $::env(CELL_MODELS)

# Read every cell's function
# Clock gates have no function in Liberty, so the project's own model of
# ICGx1 stands in for them.
foreach library $::env(CELL_LIBRARIES) {
    puts "cell models: reading [file tail $library]"
    read_liberty -ignore_miss_func $library
}
write_verilog -noattr $models

# Add empty modules for the physical cells
# Taps, fillers and decaps stand in the netlist with supply pins alone.
set in [open $models]
set known [regexp -all -inline -line {^module\s+(\w+)} [read $in]]
close $in
set names [dict create]
foreach {line name} $known {
    dict set names $name 1
}
set out [open $models a]
set added 0
foreach lef $::env(CELL_LEFS) {
    set in [open $lef]
    set macro ""
    while {[gets $in line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
            set macro $name
            set signal 0
        } elseif {$macro ne "" && [regexp {^\s+USE\s+(\w+)} $line -> use] && $use ni {POWER GROUND}} {
            set signal 1
        } elseif {$macro ne "" && [regexp "^END\\s+$macro\\s*\$" $line]} {
            if {!$signal && ![dict exists $names $macro]} {
                puts $out "module $macro;\nendmodule"
                dict set names $macro 1
                incr added
            }
            set macro ""
        }
    }
    close $in
}
close $out
puts "cell models: [dict size $names] cells, $added of them physical only, written to $models"
