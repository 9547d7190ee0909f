# Core power grid

source [file dirname [info script]]/../platform.tcl
set_thread_count $::env(FLOW_THREADS)
set build $::env(CORE_BUILD)
set abstract $::env(SLICE_BUILD)/abstract
file mkdir $build/reports

step "read floorplan"
read_platform SS $abstract/voq_slice.lef $abstract/voq_slice_SS.lib
read_db $build/2_floorplan.odb
set_wire_values

# Join supply pins to the nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Plan the bumps
# Bumps stand on a 40 um grid for each rail, the VSS grid shifted by half a
# pitch in both directions from the VDD grid. Both grids are centred on the
# die together, so that the plan is the same in R0 and MX, and every bump
# whose pad lies on the die is kept.
set bump_pitch 40.0
set half_pitch [expr {$bump_pitch / 2}]
set pad_size 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set columns [expr {int(floor(($die_width - $pad_size) / $half_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad_size) / $half_pitch)) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $half_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $half_pitch) / 2}]

# Set the mesh under the bumps
# The M8 and M9 straps of both rails alternate 5 um apart on a 10 um pitch,
# starting with a VSS strap at the offset. The bump pitch and its half are
# multiples of 10 um, so every pad meets the straps at one phase. The offset
# puts each pad's centre 2.5 um past a VDD strap and 2.5 um short of a VSS
# strap, so that two straps of either rail run under every 16 um pad in each
# direction, those of the first row and column included. With a fixed offset
# the centred grid left VSS a single strap each way on the 1.2 outline.
set strap_pitch 10.0
set m9_offset [expr {fmod($first_x + 2.5, $strap_pitch)}]
set m8_offset [expr {fmod($first_y + 2.5, $strap_pitch)}]
puts [format "  bumps from %.3f %.3f um, M9 straps from %.3f um, M8 straps from %.3f um" $first_x $first_y $m9_offset $m8_offset]

# Build the core grid
# The spine's rails reach M7 through M5 and M6 straps, which stop at the
# slices. M7 straps run over the whole core and drop onto the slices' M6
# straps. M8 and M9 carry power alone and form the mesh under the bumps.
# Via arrays above M6 are spaced apart by -cut_pitch, because the default
# arrays break the cut spacing of V6 to V8.
#
# The M5 and M6 straps take the M7 pitch of 8.64 um. Each M5 strap's via
# stacks down to the rails block the spine's horizontal tracks, and at half
# that pitch they left its centre short of them in global routing.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 8.64 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch $strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch $strap_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop the M7 straps onto the slices' M6 straps
define_pdn_grid -name slices -macro -cells voq_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

# Write the bump feed points
# A pad feeds its rail's M9 straps beneath it, and a point is written at
# each of their crossings with the rail's M8 straps under the pad. A single
# point between two M8 straps would carry all of the bump's current along
# the thin M9 strap first, which alone gave 1% of drop. A bump with fewer
# than four points stops the stage.
set channel [open $build/reports/power_sources.toml w]
foreach net {VDD VSS} parity {0 1} {
  set straps [dict create M8 {} M9 {}]
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        dict lappend straps M9 [expr {[ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box dx]] / 2}]
      } elseif {$layer eq "M8"} {
        dict lappend straps M8 [expr {[ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box dy]] / 2}]
      }
    }
  }
  dict set straps M9 [lsort -real -unique [dict get $straps M9]]
  dict set straps M8 [lsort -real -unique [dict get $straps M8]]
  puts [format "  %s straps: M9 from %.3f um, M8 from %.3f um" $net [lindex [dict get $straps M9] 0] [lindex [dict get $straps M8] 0]]
  set points {}
  set bumps 0
  for {set row $parity} {$row < $rows} {incr row 2} {
    set y [expr {$first_y + $row * $half_pitch}]
    for {set column $parity} {$column < $columns} {incr column 2} {
      set x [expr {$first_x + $column * $half_pitch}]
      incr bumps
      set found 0
      foreach strap_x [dict get $straps M9] {
        foreach strap_y [dict get $straps M8] {
          if {abs($strap_x - $x) <= $pad_size / 2 && abs($strap_y - $y) <= $pad_size / 2} {
            lappend points [format {["M9", %.3f, %.3f]} $strap_x $strap_y]
            incr found
          }
        }
      }
      if {$found < 4} {
        error [format "the %s bump at %.3f %.3f um meets %d feed points" $net $x $y $found]
      }
    }
  }
  puts $channel "sources.$net = \[[join $points {, }]\]"
  puts "  $net: $bumps bumps at a $bump_pitch um pitch, [llength $points] feed points"
}
close $channel

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
step "power grid written"
