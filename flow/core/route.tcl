# Core routing

set build $::env(CORE_BUILD)
set sdc $::env(CORE_SDC)
set top_layer M7
set abstract $::env(SLICE_BUILD)/abstract
set extra_lefs [list $abstract/voq_slice.lef]
set extra_libs [list $abstract/voq_slice_%s.lib]

# Global routing adjustments
# The slices close M1 to M6 over their whole area, so the top's wires run
# in the spine and the channels, and on M7 over the slices. The tightest
# gcells lie in the spine where the slices' pins meet it, at 116% of their
# tracks without adjustment. Holding back a tenth of M2 to M6 brings them to
# 113%, and M7 keeps all of its tracks.
set layer_adjustments {M2-M6 0.10 M7 0}

source [file dirname [info script]]/../route.tcl
