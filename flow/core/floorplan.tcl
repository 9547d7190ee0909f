# Core floorplan

source [file dirname [info script]]/../platform.tcl
source [file dirname [info script]]/../scan.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(CORE_BUILD)
set abstract $::env(SLICE_BUILD)/abstract

step "read netlist"
read_platform SS $abstract/voq_slice.lef $abstract/voq_slice_SS.lib
read_verilog $build/1_synth.v
link_design voq_core
read_sdc $::env(CORE_SDC)
set block [ord::get_db_block]

# Find the slices and sum the top's own area
set slices [dict create]
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "voq_slice"} {
    regexp {_([ns][we])$} [$inst getName] -> position
    dict set slices $position $inst
  } elseif {![$master isBlock]} {
    set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {[lsort [dict keys $slices]] ne {ne nw se sw}} {
  error "expected slices at sw, se, nw and ne, found [dict keys $slices]"
}
set slice_master [[dict get $slices sw] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Size the outline
# The spine must hold the top's own cells at the spine utilization, across
# the whole width, and the outline is 1.2 times as wide as high. Width W
# then solves W = 1.2 (2 H_slice + A_spine / W). Where that is narrower than
# two slices and the least channel, the slices set the width and the spine
# grows instead. Width beyond the slices goes to the channel up to its
# limit, and the rest to margins at the spine's west and east ends.
set aspect 1.2
set spine_utilization 0.50
set least_channel 2.16
set most_channel 12.0
set step_x 0.432
set step_y 2.16
set spine_area [expr {$own_area / $spine_utilization}]
set least_width [expr {2 * $slice_width + $least_channel}]
set term [expr {$aspect * 2 * $slice_height}]
set width [expr {max($least_width, ($term + sqrt($term * $term + 4 * $aspect * $spine_area)) / 2)}]
set height [expr {$step_y * ceil($width / $aspect / $step_y)}]
set width [expr {$step_x * round($aspect * $height / $step_x)}]
puts [format "derived outline %.3f x %.3f um" $width $height]

# Hold the derived outline
# The derivation above gave this outline on the netlists of release 1.4.
# Small later changes to the top's area are absorbed inside it.
set width 272.16
set height 226.8
set spine [expr {$height - 2 * $slice_height}]
set channel [expr {min($most_channel, $width - 2 * $slice_width)}]
set end_margin [expr {($width - 2 * $slice_width - $channel) / 2}]
puts [format "top cells %.1f um2, slice %.3f x %.3f um" $own_area $slice_width $slice_height]
puts [format "outline %.3f x %.3f um (%.3f:1), spine %.2f um (%.0f%% for the top's cells), channel %.2f um, end margins %.2f um" \
  $width $height [expr {$width / $height}] $spine [expr {100 * $own_area / ($spine * $width)}] $channel $end_margin]

# Make the die and rows
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place the slices
# The south pair stands as drawn (R0) and the north pair is mirrored about
# the spine's axis (MX), so every slice turns its pin edge to the spine.
# Round the east pair down to the grid, so the channel never exceeds its limit
set west_x [expr {$step_x * round($end_margin / $step_x)}]
set east_x [expr {$step_x * floor(($west_x + $slice_width + $channel) / $step_x)}]
set north_y [expr {$height - $slice_height}]
set positions [dict create \
  sw [list $west_x 0 R0] \
  se [list $east_x 0 R0] \
  nw [list $west_x $north_y MX] \
  ne [list $east_x $north_y MX]]
dict for {position inst} $slices {
  lassign [dict get $positions $position] x y orientation
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "  %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# Insert taps and keep rows clear around the slices
# Rows are left in the spine and at its ends. Row pieces under 14 um beside
# a slice, as in the channel, would get no tap and are dropped.
set halo 1.08
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Place the pins on the spine's ends
# Clocks, resets, enqueue reports, grants, the ring and scan enter at the
# west; dequeue commands and credit requests leave at the east. Nothing
# crosses the north or south edge.
set spine_low [expr {$slice_height + $halo}]
set spine_high [expr {$height - $slice_height - $halo}]
set west_ports [get_ports {core_clk ring_clk core_rst_n ring_rst_n enq_* fgrant_* lgrant_* ring_in_* ring_out_* scan_* test_mode}]
set east_ports [get_ports {deq_* creq_*}]
# The pins take M4, which the grid leaves free, and M6 only if the spine's
# ends are too short for them, because the spine's M6 straps reach the edge.
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.3f-%.3f" $spine_low $spine_high]
set horizontal_layers M4
if {[llength $west_ports] * 2 * 0.048 > $spine_high - $spine_low} {
  lappend horizontal_layers M6
}
place_pins -hor_layers $horizontal_layers -ver_layers M5 -exclude top:* -exclude bottom:*
puts [format "  %d pins west and %d east on %s, from %.2f to %.2f um" [llength $west_ports] [llength $east_ports] $horizontal_layers $spine_low $spine_high]
if {[llength $west_ports] + [llength $east_ports] != [llength [get_ports *]]} {
  error "some ports have no side"
}

# Swap the top's flops for scan flops
swap_scan_flops $block

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
step "floorplan written"
