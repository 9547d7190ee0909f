# ASAP7 platform

if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set sram_lef $platform_dir/lef/fakeregfile_128x64.lef
set sram_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
set rc_rules $platform_dir/rcx_patterns.rules

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set row_height 0.270
set site_width 0.054

# Return the standard-cell Liberty of one corner (SS, FF or TT)
# The release dates pick one file of each group, because the platform holds
# a second SIMPLE_RVT_FF.
proc corner_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      lappend files {*}[glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    }
  }
  return $files
}

# Read LEF and the Liberty of one corner
# The SRAM has a typical view alone and is read last, because the first
# library read sets the units of the constraints (ps and fF).
proc read_platform {corner {extra_lefs {}} {extra_libs {}}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  read_lef $::sram_lef
  foreach lef $extra_lefs { read_lef $lef }
  foreach lib [corner_libraries $corner] { read_liberty $lib }
  read_liberty $::sram_lib
  foreach lib $extra_libs { read_liberty $lib }
}

# Read LEF and the Liberty of several corners
# Each extra Liberty name holds %s, which takes the corner's name. The SRAM's
# typical view serves every corner.
proc read_platform_corners {corners {extra_lefs {}} {extra_libs {}}} {
  define_corners {*}$corners
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  read_lef $::sram_lef
  foreach lef $extra_lefs { read_lef $lef }
  foreach corner $corners {
    foreach lib [corner_libraries $corner] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $::sram_lib
    foreach lib $extra_libs { read_liberty -corner $corner [format $lib $corner] }
  }
}

# Set the wire values for estimates
# The platform gives M8 and M9 no resistance, which stops any analysis of a
# grid that uses them. They take the extraction rules' values at least width.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Bar the cells that repair must not add
# The narrow and fractional drive strengths congest the lower metals, the
# plain flop with Q has no scan twin, and scan and clock-gate cells are only
# placed by the scan and clock scripts.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}
}

# Report progress
proc step {text} {
  puts "== [clock format [clock seconds] -format %H:%M:%S] $text"
}

# Return the fill cells, decaps first, of every threshold voltage
proc fill_masters {} {
  set masters {}
  foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend masters ${name}_ASAP7_75t_$vt
    }
  }
  return $masters
}
