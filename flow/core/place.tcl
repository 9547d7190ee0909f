# Core placement

set build $::env(CORE_BUILD)
set sdc $::env(CORE_SDC)
set top_layer M7
set density 0.6
set abstract $::env(SLICE_BUILD)/abstract
set extra_lefs [list $abstract/voq_slice.lef]
set extra_libs [list $abstract/voq_slice_SS.lib]

# Hold each pair of spine stations next to its slice
# The slice budgets count on every station flop lying in the spine under the
# middle of its slice's pin edge. Timing-driven placement alone drew the
# inbound stations of the east slices toward the west inputs, 185 um from
# their slice pins, and 26 ps over the input budget in the flat run. The
# regions stay small, because no other cell may enter them.
proc place_constraints {block} {
  step "spine station regions"
  set station_reach [ord::microns_to_dbu 20.0]
  set station_depth [ord::microns_to_dbu 6.48]
  foreach position {sw se nw ne} {
    set slice_box [[$block findInst u_slice_$position] getBBox]
    set middle [expr {([$slice_box xMin] + [$slice_box xMax]) / 2}]
    if {[string index $position 0] eq "s"} {
      set low [$slice_box yMax]
      set high [expr {$low + $station_depth}]
    } else {
      set high [$slice_box yMin]
      set low [expr {$high - $station_depth}]
    }
    set region [odb::dbRegion_create $block station_$position]
    odb::dbBox_create $region [expr {$middle - $station_reach}] $low [expr {$middle + $station_reach}] $high
    set group [odb::dbGroup_create $region station_$position]
    set count 0
    foreach inst [$block getInsts] {
      if {[string match u_inbound_$position.* [$inst getName]] || [string match u_outbound_$position.* [$inst getName]]} {
        $group addInst $inst
        incr count
      }
    }
    puts [format "  station_%s: %d cells, x %.1f to %.1f um, y %.1f to %.1f um" $position $count \
      [ord::dbu_to_microns [expr {$middle - $station_reach}]] [ord::dbu_to_microns [expr {$middle + $station_reach}]] \
      [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
  }
}

source [file dirname [info script]]/../place.tcl
