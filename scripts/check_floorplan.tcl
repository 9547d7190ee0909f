# Floorplan and scan checks

source [file dirname [info script]]/../flow/platform.tcl
set level $::env(LEVEL)
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "check: FAIL $text"
}

proc um {dbu} { ord::dbu_to_microns $dbu }

# Read the placed design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: $level from $::env(DEF), die [um [$die dx]] x [um [$die dy]] um"

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        lappend cells $inst
    }
}

# Check utilization
#
# The outline is sized for 53% from the synthesized netlist. Scan twins add
# about 4 points, and the repair of placement 5 to 7 on a netlist mapped to
# the fractional drives, which repair upsizes (49.2% to 59.1% on the 1.1
# outline, 52.9% to 63.0% on the 1.2 outline). A placed slice must read
# between 56% and 66%.
if {$level eq "slice"} {
    set used 0.0
    foreach inst [concat $cells $macros] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
    puts [format "check: utilization %.1f%%" [expr {100 * $utilization}]]
    if {$utilization < 0.56 || $utilization > 0.66} {
        fail [format "utilization %.1f%% lies outside 56%% to 66%%" [expr {100 * $utilization}]]
    }
}

# Check the SRAMs
#
# Two SRAMs stand on the west edge (MY) and two on the east edge (R0), flush
# with the edge, so that their pins face the middle. Every SRAM keeps at
# least 1 um free of cells on each side and 2 um on its pin side.
if {$level eq "slice"} {
    set columns [dict create west 0 east 0]
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {[$box xMin] == [$die xMin]} {
            dict incr columns west
            if {$orient ne "MY"} { fail "$name on the west edge is $orient, not MY" }
            set pin_side east
        } elseif {[$box xMax] == [$die xMax]} {
            dict incr columns east
            if {$orient ne "R0"} { fail "$name on the east edge is $orient, not R0" }
            set pin_side west
        } else {
            fail "$name is not flush with the west or east edge"
            continue
        }
        set grow [ord::microns_to_dbu 1.0]
        set pin_grow [ord::microns_to_dbu 2.0]
        set keepout [odb::new_Rect [expr {[$box xMin] - ($pin_side eq "west" ? $pin_grow : $grow)}] \
            [expr {[$box yMin] - $grow}] \
            [expr {[$box xMax] + ($pin_side eq "east" ? $pin_grow : $grow)}] \
            [expr {[$box yMax] + $grow}]]
        set inside 0
        foreach cell $cells {
            set cell_box [$cell getBBox]
            if {[$keepout xMin] < [$cell_box xMax] && [$cell_box xMin] < [$keepout xMax]
                && [$keepout yMin] < [$cell_box yMax] && [$cell_box yMin] < [$keepout yMax]} {
                incr inside
            }
        }
        if {$inside} { fail "$inside cells lie in the keep-out of $name" }
        puts "check: $name $orient, pins face $pin_side, keep-out clear of $inside cells"
    }
    if {[dict get $columns west] != 2 || [dict get $columns east] != 2} {
        fail "SRAM columns hold [dict get $columns west] west and [dict get $columns east] east, not 2 and 2"
    }
}

# Check the slices in the core
#
# The south pair is placed R0 and the north pair MX, and the channel between
# the slices of a pair is at most 12 um.
if {$level eq "core"} {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    puts [format "check: outline ratio %.3f" $ratio]
    if {abs($ratio - 1.2) > 0.02} { fail [format "outline ratio %.3f is not 1.2" $ratio] }
    foreach {name orient} {u_slice_sw R0 u_slice_se R0 u_slice_nw MX u_slice_ne MX} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { fail "$name is missing"; continue }
        if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], not $orient" }
    }
    foreach {west east} {u_slice_sw u_slice_se u_slice_nw u_slice_ne} {
        set west_inst [$block findInst $west]
        set east_inst [$block findInst $east]
        if {$west_inst eq "NULL" || $east_inst eq "NULL"} continue
        set channel [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
        puts [format "check: channel %s to %s %.2f um" $west $east $channel]
        if {$channel > 12.0} { fail [format "channel between %s and %s is %.2f um" $west $east $channel] }
    }
}

# Check the pins
#
# A slice has every signal pin on its spine edge (north, as placed R0), on a
# vertical layer. The core has its pins on the west and east edges alone.
set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$shape yMax] == [$die yMax]} {
                set edge north
            } elseif {[$shape yMin] == [$die yMin]} {
                set edge south
            } elseif {[$shape xMin] == [$die xMin]} {
                set edge west
            } elseif {[$shape xMax] == [$die xMax]} {
                set edge east
            } else {
                set edge inside
            }
            dict incr edges $edge
            if {$level eq "slice" && ($edge ne "north" || $layer ni {M3 M5})} {
                fail "pin [$bterm getName] is on the $edge edge on $layer"
            }
            if {$level eq "core" && $edge ni {west east}} {
                fail "pin [$bterm getName] is on the $edge edge"
            }
        }
    }
}
puts "check: pins by edge: $edges"

# Check the layers
#
# A slice routes and takes its supply on M1 to M6. The core routes signals up
# to M7 and its supply up to M9.
set top_signal [dict get {slice 6 core 7} $level]
set top_supply [dict get {slice 6 core 9} $level]
proc layer_number {layer} { scan [$layer getName] M%d number; return $number }
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [$shape getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
            if {[string match M* [$layer getName]] && [layer_number $layer] > $limit} {
                fail "pin [$bterm getName] is on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia] || ![string match M* [$layer getName]]} continue
            if {[layer_number $layer] > $top_supply} {
                fail "supply net [$net getName] has wiring on [$layer getName]"
                break
            }
        }
    }
}
set settings [glob -nocomplain [file dirname [info script]]/../flow/$level/*.tcl]
foreach script $settings {
    set in [open $script]
    foreach line [split [read $in] \n] {
        if {[regexp {set_routing_layers.*-signal\s+M(\d+)-M(\d+)} $line -> low high] && $high > $top_signal} {
            fail "[file tail $script] routes signals to M$high"
        }
    }
    close $in
}
puts "check: layers within M$top_signal for signals and M$top_supply for supply"

# Trace the scan chains
#
# Each chain runs from scan_in[k] through the SI pins of scan flops, in
# buffers and inverters between them, to scan_out[k]. A slice has 8 chains,
# and no chain holds more than 1,000 flops.
proc chain_next {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return {}
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { incr scan_flops }
    if {[regexp {^DFF[HL]Q} $master]} { incr plain_flops }
}
set chains 0
set longest 0
set chained 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set ends ""
    while {$net ne "NULL" && $length <= 100000} {
        set found [chain_next $net]
        if {![llength $found]} break
        lassign $found kind object
        if {$kind eq "port"} { set ends [$object getName]; break }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {$length == 0} continue
    incr chains
    incr chained $length
    set longest [expr {max($longest, $length)}]
    if {$ends ne "scan_out\[$index\]"} { fail "chain $index ends at '$ends'" }
    if {$length > 1000} { fail "chain $index holds $length flops" }
}
puts "check: $chains chains, $chained of $scan_flops scan flops, the longest $longest; $plain_flops flops without scan"
if {$level eq "slice" && $chains != 8} { fail "the slice has $chains chains, not 8" }
if {$level eq "slice" && $chained != $scan_flops} { fail "[expr {$scan_flops - $chained}] scan flops are in no chain" }
if {$level eq "slice" && $plain_flops} { fail "$plain_flops flops have no scan" }

# Report
if {[llength $failures]} {
    puts "check: FAIL, [llength $failures] faults"
    exit 1
}
puts "check: PASS"
