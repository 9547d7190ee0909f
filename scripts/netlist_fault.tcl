# Fault injection into a netlist copy

source [file dirname [info script]]/../flow/platform.tcl

# Read one level, with its macros as black boxes
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
read_verilog $::env(NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]
puts "fault: $::env(TOP) from $::env(NETLIST)"

# Return the driver of a net, as an instance pin
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

# Cut the scan input of one flop of a chain
# The chain is walked from its scan_in port through buffers and inverters.
proc cut_scan_input {chain position} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    for {set count 1} {$count <= $position} {incr count} {
        set next ""
        set nets [list $net]
        while {$next eq "" && [llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [$net getITerms] {
                set master [[[$pin getInst] getMaster] getName]
                if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} {
                    set next $pin
                } elseif {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [[$pin getInst] getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {$next eq ""} {
            error "chain $chain ends before flop $position"
        }
        set net [[[$next getInst] findITerm QN] getNet]
    }
    puts "fault: scan input of [[$next getInst] getName] cut, flop $position of chain $chain"
    $next disconnect
}

# Feed a port's flop from its own output, so that reset never reaches it
proc hold_output_flop {port} {
    set net [[$::block findBTerm $port] getNet]
    set driver [net_driver $net]
    while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![string match SDF* [[[$driver getInst] getMaster] getName]]} {
        error "no scan flop drives $port"
    }
    set flop [$driver getInst]
    set data [$flop findITerm D]
    $data disconnect
    $data connect [[$flop findITerm QN] getNet]
    puts "fault: [$flop getName] behind $port now holds its own value"
}

source $::env(FAULT)
write_verilog $::env(OUT)
puts "fault: written to $::env(OUT)"
