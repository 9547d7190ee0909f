# Area of a level by unit and by cell class

source [file dirname [info script]]/../flow/platform.tcl
set netlist $::env(NETLIST)
set top $::env(TOP)

# Read the netlist
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
puts "area report: $top from $netlist"

proc um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc is_storage {master} {
    regexp {^(DFF|SDF|ICG|fake)} [$master getName]
}

# Name the class of a cell
proc cell_class {name} {
    switch -regexp -- $name {
        {^(DFF|SDF)} { return registers }
        {^ICG} { return gates }
        {^(INV|CKINV)} { return inverters }
        {^BUF} { return buffers }
        {^(FA|HA|MAJ|XOR|XNOR)} { return adders }
        {^fake} { return SRAMs }
        default { return logic }
    }
}

# Name the unit of a register, with generate indexes folded
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    regsub {\$_.*$} $name {} name
    set parts [split $name .]
    if {[llength $parts] < 2} {
        regsub -all {\[[0-9]+\]} [lindex $parts 0] {} port
        return "(pins) $port"
    }
    set unit [lindex $parts 0]
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
        append unit .[lindex $parts 1]
    }
    regsub -all {\[[0-9]+\]} $unit {[*]} unit
    return $unit
}

# Give each logic cell to the unit of the first register that it feeds
# The units' registers are taken in name order and the pin registers last, and
# a cell that feeds several units counts once, in the first.
set owner [dict create]
set storage {}
foreach inst [$block getInsts] {
    if {[is_storage [$inst getMaster]]} {
        set pin_register [expr {[llength [split [$inst getName] .]] < 2}]
        lappend storage [list $pin_register [$inst getName] $inst]
    }
}
foreach entry [lsort -index 0 -integer [lsort -index 1 $storage]] {
    lassign $entry pin_register name inst
    set unit [unit_of $name]
    dict set owner $name $unit
    set nets {}
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"} {
            lappend nets [$pin getNet]
        }
    }
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set output [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$output eq "NULL"} {
            continue
        }
        set driver [$output getInst]
        if {![dict exists $owner [$driver getName]] && ![is_storage [$driver getMaster]]} {
            dict set owner [$driver getName] $unit
            lappend nets {*}[lmap input [$driver getITerms] {
                expr {[$input isInputSignal] ? [$input getNet] : [continue]}
            }]
        }
    }
}

# Sum the areas
set classes {registers gates inverters buffers adders logic SRAMs}
set units [dict create]
set totals [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class [$master getName]]
    set unit [expr {[dict exists $owner [$inst getName]] ? [dict get $owner [$inst getName]] : "(to outputs)"}]
    set area [um2 $master]
    dict set units $unit $class [expr {[dict exists $units $unit $class] ? [dict get $units $unit $class] + $area : $area}]
    dict set units $unit cells [expr {[dict exists $units $unit cells] ? [dict get $units $unit cells] + 1 : 1}]
    dict set totals $class [expr {[dict exists $totals $class] ? [dict get $totals $class] + $area : $area}]
}

# Write the table, largest unit first, with the pin registers in one row
set header [format "%-32s %7s %9s" unit cells "area um2"]
foreach class $classes { append header [format " %9s" $class] }
puts $header
set rows [dict create]
dict for {unit row} $units {
    set name [expr {[string match "(pins)*" $unit] ? "(pin registers)" : $unit}]
    dict for {key value} $row {
        dict set rows $name $key [expr {[dict exists $rows $name $key] ? [dict get $rows $name $key] + $value : $value}]
    }
}
set order {}
dict for {unit row} $rows {
    set sum 0.0
    foreach class $classes { if {[dict exists $row $class]} { set sum [expr {$sum + [dict get $row $class]}] } }
    lappend order [list $unit $sum]
}
set grand 0.0
set cells 0
foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry unit sum
    set line [format "%-32s %7d %9.1f" $unit [dict get $rows $unit cells] $sum]
    foreach class $classes {
        append line [format " %9.1f" [expr {[dict exists $rows $unit $class] ? [dict get $rows $unit $class] : 0.0}]]
    }
    puts $line
    set grand [expr {$grand + $sum}]
    incr cells [dict get $rows $unit cells]
}
set line [format "%-32s %7d %9.1f" total $cells $grand]
foreach class $classes { append line [format " %9.1f" [expr {[dict exists $totals $class] ? [dict get $totals $class] : 0.0}]] }
puts $line
