# Scan insertion by database edits

# Replace every plain flop by its scan twin
# A twin keeps the flop's name, D, clock and output nets, and takes scan_en
# on SE. SDFHx1 has only QN, so a flop with Q gets an inverter behind it.
# Flops with an asynchronous set or reset have no twin and stay as they are.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [scan_port_net $block scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF[HL]Q[N]?x[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set inverters 0
  foreach inst $flops {
    regexp {^DFF([HL])Q(N?)x[0-9]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge inverted vt
    set twin [$db findMaster SDF${edge}x1_ASAP7_75t_$vt]
    set name [$inst getName]
    set data [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [[$inst findITerm [expr {$inverted eq "N" ? "QN" : "Q"}]] getNet]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    [$scan_flop findITerm D] connect $data
    [$scan_flop findITerm CLK] connect $clock
    [$scan_flop findITerm SE] connect $scan_enable
    if {$output eq "NULL"} {
      continue
    }
    if {$inverted eq "N"} {
      [$scan_flop findITerm QN] connect $output
    } else {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] ${name}_q]
      [$scan_flop findITerm QN] connect $inverted_net
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $output
      incr inverters
    }
  }
  set kept 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
      incr kept
    }
  }
  puts "  [llength $flops] flops swapped for scan flops, $inverters inverters added, $kept asynchronous flops kept"
}

# Return the net of a port, made if the port has none
proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name is missing"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Return the clock port behind a net, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Return the clock port of every flop, by instance name
proc register_clocks {block} {
  set clocks [dict create]
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      set clock ""
    } elseif {[dict exists $sources [$net getName]]} {
      set clock [dict get $sources [$net getName]]
    } else {
      set clock [clock_source $net]
      dict set sources [$net getName] $clock
    }
    dict set clocks [$inst getName] $clock
  }
  return $clocks
}

# Tell whether a register takes data from another clock within a few gates
# Such a register is the first stage of a synchroniser.
proc is_synchroniser_stage {inst own_clock clocks} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} {
          continue
        }
        set driver [$pin getInst]
        set name [$driver getName]
        if {[dict exists $clocks $name]} {
          if {[dict get $clocks $name] ne $own_clock} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# Order registers along a chain
# The registers are cut by x into strips about two microns wide, and the
# chain runs down the first strip and up the next, so that it starts and
# ends at the north edge, where the scan pins are.
proc chain_order {insts} {
  set located {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend located [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set located [lsort -real -index 1 $located]
  set low [lindex $located 0 1]
  set high [lindex $located end 1]
  set strips [expr {2 * max(1, int(ceil(($high - $low) / 4.0)))}]
  set strip_width [expr {max(1e-3, ($high - $low) / $strips)}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members {}
    foreach item $located {
      set index [expr {min($strips - 1, int(([lindex $item 1] - $low) / $strip_width))}]
      if {$index == $strip} {
        lappend members $item
      }
    }
    if {$strip % 2 == 0} {
      set members [lsort -real -decreasing -index 2 $members]
    } else {
      set members [lsort -real -increasing -index 2 $members]
    }
    foreach item $members {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Remove a tie or buffer whose outputs no longer drive anything
proc remove_dead_driver {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      return
    }
  }
  if {$driver eq "" || ![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $block $input
  }
}

# Return the chain numbers whose scan_in drives nothing yet
proc free_scan_chains {block} {
  set chains {}
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> k]} {
      continue
    }
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend chains $k
    }
  }
  return [lsort -integer $chains]
}

# Find a register by its RTL name
# Synthesis appends the flop's type to a register's name after a dollar sign.
proc find_register {block name} {
  set found {}
  foreach inst [$block getInsts] {
    set base [lindex [split [$inst getName] \$] 0]
    if {$base eq $name && [string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan flops are named $name"
  }
  return [lindex $found 0]
}

# Stitch the scan flops into chains by location
# Chains stay within one clock, each clock gets chains in proportion to its
# flops, and a chain never ends on a synchroniser's first stage. Chain k
# runs from scan_in[k] to scan_out[k], for every scan_in that drives nothing
# yet, and the chains are matched to the pairs from west to east.
#
# A clock named in chain_ends gets exactly one chain, on the highest free
# pair, ending on the named register. Its end then stays the same whatever
# the placement, so the crossing from that register to scan_out can be named
# exactly.
proc stitch_scan_chains {block {chain_ends {}}} {
  set free [free_scan_chains $block]
  set chain_count [llength $free]
  puts "  chains [join $free {, }] are free"
  set db [ord::get_db]
  set clocks [register_clocks $block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [dict get $clocks [$inst getName]]
    if {$clock eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $clock $inst
  }
  if {[dict size $domains] > $chain_count} {
    error "[dict size $domains] clocks need more than $chain_count chains"
  }

  # Share the chains among the clocks
  set shares [dict create]
  dict for {clock insts} $domains {
    dict set shares $clock 1
  }
  for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set worst ""
    set worst_length 0
    dict for {clock insts} $domains {
      if {[dict exists $chain_ends $clock]} {
        continue
      }
      set length [expr {double([llength $insts]) / [dict get $shares $clock]}]
      if {$length > $worst_length} {
        set worst $clock
        set worst_length $length
      }
    }
    dict incr shares $worst
  }

  # Take each fixed end out of its clock's flops
  set fixed_ends [dict create]
  dict for {clock name} $chain_ends {
    if {![dict exists $domains $clock]} {
      error "no scan flop is clocked by $clock"
    }
    set end [find_register $block $name]
    if {[dict get $clocks [$end getName]] ne $clock} {
      error "$name is not clocked by $clock"
    }
    if {[is_synchroniser_stage $end $clock $clocks]} {
      error "$name is a synchroniser's first stage"
    }
    dict set fixed_ends $clock $end
    set insts [dict get $domains $clock]
    set index [lsearch -exact $insts $end]
    dict set domains $clock [lreplace $insts $index $index]
  }

  # Cut each clock's flops into strips of equal count by x
  set chains {}
  set fixed_chains {}
  dict for {clock insts} $domains {
    if {[dict exists $fixed_ends $clock]} {
      lappend fixed_chains [list $clock [concat [chain_order $insts] [list [dict get $fixed_ends $clock]]]]
      continue
    }
    set count [dict get $shares $clock]
    set by_x [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
    set size [expr {int(ceil(double([llength $by_x]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      lappend chains [list $clock [chain_order $members]]
    }
  }

  # Match chains to port pairs from west to east
  # The chains with a fixed end take the highest pairs.
  set fixed_count [llength $fixed_chains]
  set ports {}
  foreach k [lrange $free 0 end-$fixed_count] {
    set pin [$block findBTerm "scan_in\[$k\]"]
    lappend ports [list $k [[$pin getBBox] xMin]]
  }
  set ports [lsort -integer -index 1 $ports]
  set chains [lsort -command {apply {{a b} {
    expr {[lindex [[lindex $a 1 0] getLocation] 0] - [lindex [[lindex $b 1 0] getLocation] 0]}
  }}} $chains]
  if {$fixed_count > 0} {
    foreach chain $fixed_chains k [lrange $free end-[expr {$fixed_count - 1}] end] {
      lappend chains $chain
      lappend ports [list $k 0]
    }
  }

  set longest 0
  foreach chain $chains port $ports {
    lassign $chain clock order
    set k [lindex $port 0]

    # Keep a synchroniser's first stage off the end
    set last [expr {[llength $order] - 1}]
    if {[dict exists $fixed_ends $clock]} {
      set last -1
    }
    while {$last > 0 && [is_synchroniser_stage [lindex $order $last] $clock $clocks]} {
      incr last -1
    }
    if {$last >= 0 && $last != [llength $order] - 1} {
      set moved [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $moved
    }

    # Connect scan_in, the flops and scan_out
    set previous [scan_port_net $block "scan_in\[$k\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      set previous [$output getNet]
    }
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_dead_driver $block $old_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$k"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set longest [expr {max($longest, [llength $order])}]
    puts "  chain $k: $clock, [llength $order] flops"
  }
  puts "  [llength $chains] chains, the longest of $longest flops"
  if {$longest > 1050} {
    puts "  WARNING chains are longer than about 1,000 flops: [llength $chains] chains are too few"
  }
}
