# Floorplan and threshold-voltage targets of one level

source [file dirname [info script]]/../flow/platform.tcl
set level $::env(LEVEL)
set figures [open $::env(FIGURES) w]
set failures 0

proc figure {name value limit passed} {
    puts $::figures "$name $value"
    puts [format "targets: %-28s %10s   %-24s %s" $name $value $limit [expr {$passed ? "pass" : "FAIL"}]]
    if {!$passed} {
        incr ::failures
    }
}

proc um {dbu} { ord::dbu_to_microns $dbu }

proc master_area {master} {
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Physical cells count neither as cells nor as used area
proc is_logic {master} {
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
puts "targets: $level from $::env(DEF)"

# Count threshold-voltage flavours
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_logic $master] && [regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts $figures "cells $cells"
puts $figures "slvt_cells [dict get $counts SL]"
puts "targets: [dict get $counts L] LVT, [dict get $counts R] RVT and [dict get $counts SL] SLVT cells"
set share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
figure slvt_share_pct [format %.1f $share] "at most 35" [expr {$cells > 0 && $share <= 35.0}]

# Check the slice's outline and its starting utilization
# The outline is sized from the synthesized cells and SRAMs at 53% of the
# rows. Its width is solved from that area and rounded up to the 0.432 um
# grid, so the rows start within 53% times one grid step over the rows'
# width of the target, on either side.
if {$level eq "slice"} {
    set die [$block getDieArea]
    set outline [format "%.3fx%.3f" [um [$die dx]] [um [$die dy]]]
    figure slice_outline_um $outline "132.192x99.360" [expr {$outline eq "132.192x99.360"}]
    set core [$block getCoreArea]
    set rows_width [um [$core dx]]
    set core_area [expr {$rows_width * [um [$core dy]]}]
    set width_step 0.432
    set window [expr {53.0 * $width_step / $rows_width}]
    set db [ord::get_db]
    set synthesized 0.0
    set in [open $::env(SYNTH_NETLIST)]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> name] || [regexp {^\s*(\w+)\s+\S+\s*\(\.} $line -> name]} {
            set master [$db findMaster $name]
            if {$master ne "NULL" && ([is_logic $master] || [$master isBlock])} {
                set synthesized [expr {$synthesized + [master_area $master]}]
            }
        }
    }
    close $in
    set placed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_logic $master] || [$master isBlock]} {
            set placed [expr {$placed + [master_area $master]}]
        }
    }
    set limit [format "%.2f to %.2f" [expr {53.0 - $window}] [expr {53.0 + $window}]]
    if {$synthesized == 0.0} {
        figure slice_utilization_pct none $limit 0
    } else {
        set utilization [expr {100.0 * $synthesized / $core_area}]
        figure slice_utilization_pct [format %.2f $utilization] $limit [expr {abs($utilization - 53.0) <= $window}]
        puts [format "targets: synthesized area %.1f um2, %.1f to %.1f um2 within the window" $synthesized \
            [expr {(53.0 - $window) * $core_area / 100.0}] [expr {(53.0 + $window) * $core_area / 100.0}]]
    }
    puts [format "targets: placed utilization %.1f%% (%.0f of %.0f um2)" [expr {100.0 * $placed / $core_area}] $placed $core_area]
}

# Check the core outline and the channels
if {$level eq "core"} {
    set die [$block getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set in [open $::env(DEF)]
    set points 0
    while {[gets $in line] >= 0} {
        if {[regexp {^DIEAREA\s} $line]} {
            set points [regexp -all {\(} $line]
            break
        }
    }
    close $in
    set rectangular [expr {$points == 2}]
    figure outline_ratio [format %.4f $ratio] "1.2 +/- 0.5%, rectangle" [expr {$rectangular && abs($ratio / 1.2 - 1.0) <= 0.005}]

    set widest 0.0
    set found 0
    foreach {west east} {u_slice_sw u_slice_se u_slice_nw u_slice_ne} {
        set west_inst [$block findInst $west]
        set east_inst [$block findInst $east]
        if {$west_inst eq "NULL" || $east_inst eq "NULL"} {
            puts "targets: $west or $east is missing"
            continue
        }
        incr found
        set channel [um [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]
        puts [format "targets: channel between %s and %s %.3f um" $west $east $channel]
        set widest [expr {max($widest, $channel)}]
    }
    figure slice_channel_um [format %.3f $widest] "at most 12" [expr {$found == 2 && $widest <= 12.0}]
}

close $figures
exit [expr {$failures > 0}]
