# Station-to-pin distances of the placed core

source [file dirname [info script]]/../flow/platform.tcl
set report $::env(REPORT)
set slices {u_slice_sw u_slice_se u_slice_nw u_slice_ne}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# Return the centre of a pin or a cell in microns
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Return the registers that a slice pin reaches through repeaters
# An input pin is traced back to its driver, an output pin forward to its
# loads. A path that ends on anything else than a register or a repeater,
# or on a port, is left out.
proc station_registers {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  set inbound [$iterm isInputSignal]
  for {set depth 0} {$depth < 32 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$inst getMaster] eq [[$iterm getInst] getMaster]} continue
        if {$inbound && ![$pin isOutputSignal]} continue
        if {!$inbound && ![$pin isInputSignal]} continue
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[is_repeater $inst]} {
          foreach other [$inst getITerms] {
            if {$inbound && [$other isInputSignal]} { lappend next [$other getNet] }
            if {!$inbound && [$other isOutputSignal]} { lappend next [$other getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

# Measure each context
set out [open $report w]
puts $out [format "%-11s %-9s %6s %9s %9s %9s" context direction pins "mean um" "max um" "farthest"]
set failed 0
foreach name $slices {
  set slice [$block findInst $name]
  if {$slice eq "NULL"} {
    puts "stations: $name is missing"
    set failed 1
    continue
  }
  foreach direction {input output} {
    set distances {}
    set farthest ""
    set longest 0.0
    foreach iterm [$slice getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {$direction eq "input" && ![$iterm isInputSignal]} continue
      if {$direction eq "output" && ![$iterm isOutputSignal]} continue
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(scan_|ring_|core_clk|test_mode)} $pin_name]} continue
      lassign [pin_centre $iterm] px py
      foreach register [station_registers $iterm] {
        lassign [cell_centre $register] rx ry
        set distance [expr {abs($px - $rx) + abs($py - $ry)}]
        lappend distances $distance
        if {$distance > $longest} {
          set longest $distance
          set farthest $pin_name
        }
      }
    }
    if {![llength $distances]} {
      puts "stations: $name has no $direction crossing to a register"
      set failed 1
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]
    set line [format "%-11s %-9s %6d %9.1f %9.1f %9s" $name $direction [llength $distances] $mean $longest $farthest]
    puts $out $line
    puts "stations: $line"
  }
}
# Measure each ring hop into a slice
# The ring input is traced back through repeaters to the pin or register
# that drives it, and the distance is taken between the two pins.
puts $out ""
puts $out [format "%-11s %-28s %9s" "ring hop" "driver" "um"]
foreach name $slices {
  set slice [$block findInst $name]
  set iterm [$slice findITerm ring_in_frame]
  set net [$iterm getNet]
  set driver ""
  for {set depth 0} {$depth < 32 && $net ne "NULL" && $driver eq ""} {incr depth} {
    set next "NULL"
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[is_repeater $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} { set next [$other getNet] }
        }
      } else {
        set driver $pin
      }
    }
    set net $next
  }
  if {$driver eq ""} {
    puts "stations: no driver found for $name/ring_in_frame"
    set failed 1
    continue
  }
  lassign [pin_centre $iterm] px py
  lassign [pin_centre $driver] dx dy
  set source "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  set line [format "%-11s %-28s %9.1f" $name $source [expr {abs($px - $dx) + abs($py - $dy)}]]
  puts $out $line
  puts "stations: $line"
}
close $out
if {$failed} {
  exit 1
}
exit 0
