# Slice floorplan

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../scan.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(SLICE_BUILD)

step "read netlist"
read_platform SS
read_verilog $build/1_synth.v
link_design voq_slice
read_sdc $::env(SLICE_SDC)
set block [ord::get_db_block]

# Sum the synthesized area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 4} {
  error "expected four SRAMs in the slice, found [llength $macros]"
}
set sram_master [[lindex $macros 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set macro_area [expr {4 * $sram_width * $sram_height}]

# Size the outline
# The core is 1.2 times as wide as high and holds two pairs of slices around
# a spine, which carries the top's own cells at half of its area, so the
# core's shape fixes the slice's. For each slice height on its grid, the
# width follows from the rows' area at 53%, and the core from the slice
# pair, the least channel and the spine, as the core's floorplan derives
# it. The height that gives the smallest core is taken.
# The height steps by 2.16 um, the least common step of the rows (0.27 um)
# and the M4 tracks (0.048 um), so that every SRAM pin stays on a track. The
# width steps by 0.432 um, that of the sites (0.054 um) and the M5 tracks.
# The rows leave two rows clear at the south and north edges for the outer
# rails. The top's own area is that of its synthesis in release 1.1.
set utilization 0.53
set core_space [expr {2 * $row_height}]
set sram_gap 2.16
set least_band 8.0
set top_area 3695.7
set spine_utilization 0.50
set least_channel 2.16
set aspect 1.2
set height_step 2.16
set width_step 0.432
set rows_area [expr {($cell_area + $macro_area) / $utilization}]
set spine_area [expr {$top_area / $spine_utilization}]
set least_height [expr {2 * $sram_height + $sram_gap + $least_band}]
set best_core 0.0
for {set steps [expr {int(ceil($least_height / $height_step))}]} {$steps * $height_step <= 2 * $least_height} {incr steps} {
  set try_height [expr {$steps * $height_step}]
  set try_width [expr {$width_step * ceil($rows_area / ($try_height - 2 * $core_space) / $width_step)}]
  set term [expr {2 * $aspect * $try_height}]
  set core_width [expr {max(2 * $try_width + $least_channel, ($term + sqrt($term * $term + 4 * $aspect * $spine_area)) / 2)}]
  set core_height [expr {$height_step * ceil($core_width / $aspect / $height_step)}]
  set core_area [expr {$aspect * $core_height * $core_height}]
  if {$best_core == 0.0 || $core_area < $best_core - 1.0} {
    set best_core $core_area
    set width $try_width
    set height $try_height
  }
}
puts [format "derived outline %.3f x %.3f um, %.2f%% of the rows, core of %.0f um2" $width $height \
  [expr {100 * ($cell_area + $macro_area) / ($width * ($height - 2 * $core_space))}] $best_core]

# Hold the derived outline
# The derivation above gave this outline on the netlist of release 1.4.
# Small later changes to the cell area are absorbed inside it.
set width 132.192
set height 99.36
puts [format "held outline %.3f x %.3f um, %.2f%% of the rows" $width $height \
  [expr {100 * ($cell_area + $macro_area) / ($width * ($height - 2 * $core_space))}]]

# Choose the pin layers, and widen the outline if the spine edge is full
# Pins take every second track, and 12 um at each corner stay free. M3 is
# added only when M5 alone cannot hold them.
set port_count [llength [get_ports *]]
set corner_space 12.0
set m5_slots [expr {int(($width - 2 * $corner_space) / (2 * 0.048))}]
set m3_slots [expr {int(($width - 2 * $corner_space) / (2 * 0.036))}]
set vertical_layers M5
if {$port_count > $m5_slots} {
  lappend vertical_layers M3
}
if {$port_count > $m5_slots + $m3_slots} {
  set width [expr {$port_count / (1 / 0.096 + 1 / 0.072) + 2 * $corner_space}]
  puts [format "  the pins need %.1f um of edge, more than the area gives" $width]
}
set width [expr {$width_step * ceil($width / $width_step)}]
puts [format "cells %.1f um2, SRAMs %.1f um2, outline %.3f x %.3f um" $cell_area $macro_area $width $height]

# Make the die and rows
# The core sits flush with the west and east edges, where the SRAMs stand.
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_space $width [expr {$height - $core_space}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the SRAMs
# The SRAM's pins lie on the west edge of its LEF, so the west column is
# mirrored (MY) and the east column kept (R0): both face the slice's middle.
# Both columns stand in the corners of the spine edge, so that the bank
# controllers at their pins lie near the slice's pins.
set sorted_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set upper_y [expr {$height - $sram_height}]
set lower_y [expr {$upper_y - $sram_gap - $sram_height}]
set positions [list \
  [list 0 $upper_y MY] \
  [list [expr {$width - $sram_width}] $upper_y R0] \
  [list 0 $lower_y MY] \
  [list [expr {$width - $sram_width}] $lower_y R0]]

# The columns stand outside the core rows at the die corners, so they are
# placed in the database directly.
foreach inst $sorted_macros position $positions {
  lassign $position x y orientation
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "  %s at %.3f %.3f %s" [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] $orientation]
}

# Insert taps and keep rows clear around the SRAMs
# The wider halo on the pin side leaves room to fan out the SRAM's 211 pins
# on M4. The SRAMs are flush with the die, so no short row piece is left
# between an SRAM and the edge.
set halo_pin_side 2.16
set halo_other 1.08
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_pin_side -halo_width_y $halo_other -row_min_width 14

# Place the pins
# All signal pins lie on the spine edge (north). Offers, source-queue credits,
# grants, shaping flags and core_clk take the middle, nearest the merged arbiter.
set middle_ports [get_ports {core_clk foffer_* loffer_* fcredit lcredit lcredit_port* fgrant_* lgrant_* port_shaped* port_over_rate*}]
set middle_count [llength $middle_ports]
set pin_pitch [expr {4 * 0.048}]
set middle_span [expr {$middle_count * $pin_pitch}]
set middle_low [expr {($width - $middle_span) / 2}]
set middle_high [expr {($width + $middle_span) / 2}]
set_io_pin_constraint -pin_names $middle_ports -region [format "top:%.3f-%.3f" $middle_low $middle_high]

# Keep the scan pins at the west end, nearest the top's scan ports
set scan_ports [get_ports {scan_in* scan_out*}]
set scan_low 12.0
set scan_high [expr {$scan_low + [llength $scan_ports] * $pin_pitch}]
set_io_pin_constraint -pin_names $scan_ports -region [format "top:%.3f-%.3f" $scan_low $scan_high]
place_pins -hor_layers M4 -ver_layers $vertical_layers \
  -exclude left:* -exclude right:* -exclude bottom:* -corner_avoidance $corner_space
puts [format "  %d pins on %s, %d in the middle from %.2f to %.2f um" $port_count $vertical_layers $middle_count $middle_low $middle_high]

# Swap the flops for scan flops
swap_scan_flops $block

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
step "floorplan written"
