# Netlist timing and cell counts

set platform $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} { set platform $::env(PLATFORM_DIR) }
set top $::env(TOP)

# Read every threshold voltage at SS, macros last
foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] { read_liberty $lib }
}
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $top
read_sdc $::env(SDC)

# Count cells by kind and threshold voltage
set counts [dict create cells 0 flops 0 clock_gates 0 latches 0 buffers 0 inverters 0 macros 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -quiet */$master]
    if {$library_cell ne ""} {
        set area [expr {$area + [get_property $library_cell area]}]
    }
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    switch -glob $master {
        DFF* - SDF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        DHL* - DLL* { dict incr counts latches }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
    }
    switch -glob $master {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}
set total [dict get $counts cells]
puts "cells $top"
puts [format "  total %d, flops %d, clock gates %d, latches %d, buffers %d, inverters %d, macros %d" \
    $total [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts latches] \
    [dict get $counts buffers] [dict get $counts inverters] [dict get $counts macros]]
puts [format "  LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts SLVT] [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0}]]
puts [format "  area %.1f um2, macros included" $area]

# Report timing without wires
puts ""
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
