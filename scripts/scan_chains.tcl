# Scan chain trace of the assembled core

source [file dirname [info script]]/../flow/platform.tcl

# Link the top with the slice netlist
puts "scan chains: reading $::env(CORE_NETLIST) and $::env(SLICE_NETLIST)"
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(CORE_NETLIST)
link_design voq_core
set block [ord::get_db_block]

# Return the next stop of a chain and the inversions on the way
# The walk passes buffers and inverters, and stops at the first scan input
# of a scan flop or at a scan_out port.
proc chain_next {net} {
    set queue [list [list $net 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net inversions
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"
                && [string match SDF* [[$inst getMaster] getName]]} {
                return [list flop $inst $inversions]
            }
        }
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                return [list port $port $inversions]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            set step [string match INV* $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return {}
}

# Trace every chain from its scan_in port
set chains [dict create]
foreach port [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
        dict set chains $index {}
    }
}
set count [dict size $chains]
set lengths {}
set inversions {}
set broken 0
set visited [dict create]
for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set inverted 0
    set end "nothing"
    while {$net ne "NULL"} {
        set found [chain_next $net]
        if {![llength $found]} break
        lassign $found kind object steps
        set inverted [expr {$inverted + $steps}]
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $visited [$object getName]]} {
            set end "[$object getName] again"
            break
        }
        dict set visited [$object getName] $index
        incr length
        incr inverted
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            set end "open output of [$object getName]"
        }
    }
    if {$end ne "scan_out\[$index\]"} {
        puts "scan chains: FAIL chain $index ends at $end after $length flops"
        incr broken
        set length 0
    } else {
        puts [format "scan chains: chain %2d  %5d flops  %s" $index $length \
            [expr {$inverted % 2 ? "inverting" : "non-inverting"}]]
    }
    lappend lengths $length
    lappend inversions [expr {$inverted % 2}]
}

# Count the scan flops left out of every chain
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set left_out [expr {$scan_flops - [dict size $visited]}]
puts "scan chains: $count chains hold [dict size $visited] of $scan_flops scan flops"

# Write the chain table for the testbench
set out [open $::env(CHAIN_TABLE) w]
puts $out "localparam int NETLIST_CHAINS = $count;"
puts $out "localparam int CHAIN_LENGTH \[NETLIST_CHAINS\] = '{[join $lengths {, }]};"
puts $out "localparam bit CHAIN_INVERTS \[NETLIST_CHAINS\] = '{[join $inversions {, }]};"
close $out

if {$broken || $left_out} {
    puts "scan chains: FAIL, $broken chains broken, $left_out scan flops in no chain"
    exit 1
}
puts "scan chains: PASS"
