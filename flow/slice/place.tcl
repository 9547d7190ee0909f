# Slice placement

set build $::env(SLICE_BUILD)
set sdc $::env(SLICE_SDC)
set top_layer M6
set density 0.55
set extra_lefs {}
set extra_libs {}
source [file dirname [info script]]/../place.tcl
