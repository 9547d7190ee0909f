# ECO queries and reports

# Find a register of the RTL by its name
# Synthesis keeps the RTL name and appends the flop's type after a $.
proc register_cell {name} {
  set cells [get_cells -quiet "${name}\$_*"]
  if {[llength $cells] != 1} {
    error "register $name: found [llength $cells] cells"
  }
  return [sta::sta_to_db_inst $cells]
}

proc register_output {name} {
  set net [[[register_cell $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "register $name: QN is not connected"
  }
  return $net
}

proc register_outputs {name bits} {
  set nets {}
  foreach bit $bits {
    lappend nets [register_output "$name\[$bit\]"]
  }
  return $nets
}

# Report the worst paths through the changed logic
# The merged pick runs from the slices' offers to the pick registers and the
# slices' credit inputs, and is read with them.
proc report_changed_paths {file} {
  global patched_registers
  set turn [get_pins {u_arbiter.turn_local$_DFFE_PP_/QN}]
  set offers [get_pins -quiet {u_slice_*/loffer_valid u_slice_*/foffer_valid}]
  set credits [get_pins -quiet {u_slice_*/lcredit u_slice_*/fcredit}]
  set ends {}
  foreach name $patched_registers {
    lappend ends [get_pins "[get_full_name [get_cells "${name}\$_*"]]/D"]
  }
  report_checks -through $turn -path_delay max -digits 1 > $file
  report_checks -through $turn -path_delay min -digits 1 >> $file
  report_checks -through $offers -path_delay max -digits 1 -group_path_count 2 >> $file
  report_checks -to $credits -path_delay max -digits 1 >> $file
  if {[llength $ends] > 0} {
    report_checks -to $ends -path_delay max -digits 1 -group_path_count 3 >> $file
    report_checks -to $ends -path_delay min -digits 1 -group_path_count 3 >> $file
  }
  set eco_pins [get_pins -quiet eco_gate_*/Y]
  if {[llength $eco_pins] > 0} {
    report_checks -through $eco_pins -path_delay max -digits 1 -group_path_count 3 >> $file
    report_checks -through $eco_pins -path_delay min -digits 1 -group_path_count 3 >> $file
  }
  puts [format "  worst of the design: setup %.1f ps, hold %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

# Registers whose next state changes
set patched_registers {u_arbiter.turn_local}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend patched_registers "u_regs.local_weight\[$bit\]" "u_regs.fabric_weight\[$bit\]"
}
lappend patched_registers {u_regs.status_sticky[1]} {u_regs.reg_rdata[0]} {u_regs.reg_rdata[1]}
