# Core abstract and timing view

# The slices are timed by their own views of the same corner.
set build $::env(CORE_BUILD)
set sdc $::env(CORE_SDC)
set top voq_core
set slice_abstract $::env(SLICE_BUILD)/abstract
set extra_lefs [list $slice_abstract/voq_slice.lef]
set extra_libs [list $slice_abstract/voq_slice_$::env(CORNER).lib]
source [file dirname [info script]]/../abstract.tcl

# Write the abstract once
# The bumps land on the M9 straps, so each strap becomes a shape of its
# rail's pin, in this session only. Every layer is then closed over the
# whole core, and the chip reaches it at the signal pins on the west and
# east edges and at the supply pins.
if {$corner eq "SS"} {
  set block [ord::get_db_block]
  set top_metal [[ord::get_db_tech] findLayer M9]
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    set pin [odb::dbBPin_create [$block findBTerm $rail]]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
        odb::dbBox_create $pin $top_metal [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    $pin setPlacementStatus FIRM
  }
  write_abstract_lef -bloat_occupied_layers $folder/voq_core.lef
}
step "abstract written"
