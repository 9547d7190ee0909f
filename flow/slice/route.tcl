# Slice routing

set build $::env(SLICE_BUILD)
set sdc $::env(SLICE_SDC)
set top_layer M6
set extra_lefs {}
set extra_libs {}

# Global routing adjustments
# Without adjustment the tightest gcells of the arbiter and bitmaps in the
# middle of the slice need 108% of their tracks. Holding back a tenth of
# every layer spreads them to 104% with no overflow, where a quarter left
# overflow that global routing could not clear.
set layer_adjustments {M2-M6 0.10}

source [file dirname [info script]]/../route.tcl
