# Slice abstract and timing view

set build $::env(SLICE_BUILD)
set sdc $::env(SLICE_SDC)
set top voq_slice
set extra_lefs {}
set extra_libs {}
source [file dirname [info script]]/../abstract.tcl

# Write the abstract once
# Every layer the slice uses is closed over its whole area, so the top
# routes over it on M7 alone and reaches the pins at the edge.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/voq_slice.lef
}
step "abstract written"
