# Slice power grid

source [file dirname [info script]]/../platform.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(SLICE_BUILD)

step "read floorplan"
read_platform SS
read_db $build/2_floorplan.odb

# Join supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Build the cell grid
# M5 straps run north to south over the SRAMs and cross their M4 supply
# stripes. Their pitch of 2.16 um halves the static drop of 4.32 um at the
# densest cluster of gates (4.2% to 2.0% at TT with the default activity),
# and puts four pairs on every SRAM. The M6 straps are the slice's supply
# pins, on which the top drops its M7 straps.
define_pdn_grid -name slice -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Join the SRAMs' M4 stripes to the M5 straps
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -name sram -macro -cells $sram_masters -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
step "power grid written"
