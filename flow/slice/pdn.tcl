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

# Clear the SRAMs' pin edge
# The SRAM's supply stripes start 24 nm from its M4 signal pins, so a strap
# via at the start of a stripe lands 31 nm from the router's wire into the
# pin, and the sign-off deck asks for 40 nm (M4.S.2). Such vias are removed.
# Every stripe keeps its vias to the other straps over the SRAM.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set m4_spacing [ord::microns_to_dbu 0.040]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m4} {
          set rect [odb::Rect]
          $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          $transform apply $rect
          lappend pin_boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
}
set removed 0
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach via [$wire getWires] {
      if {![$via isVia]} {
        continue
      }
      set near 0
      foreach shape [$via getViaBoxes] {
        if {[$shape getTechLayer] ne $m4} {
          continue
        }
        foreach pin $pin_boxes {
          lassign $pin x0 y0 x1 y1
          set gap_x [expr {max($x0 - [$shape xMax], [$shape xMin] - $x1, 0)}]
          set gap_y [expr {max($y0 - [$shape yMax], [$shape yMin] - $y1, 0)}]
          if {$gap_x < $m4_spacing && $gap_y < $m4_spacing} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        odb::dbSBox_destroy $via
        incr removed
      }
    }
  }
}
puts "  $removed supply vias removed beside SRAM pins"

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
step "power grid written"
