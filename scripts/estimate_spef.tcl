# Parasitic estimate of a placed level

source [file dirname [info script]]/../flow/platform.tcl

read_db $::env(DATABASE)
foreach lib [corner_libraries SS] { read_liberty $lib }
read_liberty $sram_lib
foreach lib $::env(EXTRA_LIBS) { read_liberty $lib }
set_wire_values

# Write the estimate from placement
# Placement holds no clock tree, so clock nets are estimated as plain wires.
file mkdir [file dirname $::env(SPEF)]
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "estimate: [file tail $::env(DATABASE)] written to $::env(SPEF)"
