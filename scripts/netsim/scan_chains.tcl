# Scan chains of an atc netlist, traced from each scan_in port to its scan_out
source [file dirname [info script]]/../../flow/setup.tcl

set netlist $::env(NETLIST)
set report_file $::env(NETSIM_CHAINS)
set args_file $::env(NETSIM_CHAIN_ARGS)
set chain_count 8

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $netlist
link_design $design_top

set block [ord::get_db_block]
set problems {}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Every scan flop SI pin and scan_out port reached from a net through
# buffers, inverters and lockup latches, each with the inverters and latches
# passed. Other loads of the net are functional and are left alone.
proc scan_stops {start_net} {
  set stops {}
  set queue [list [list $start_net 0 0]]
  set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverters latches
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1

    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_out\[} [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inverters $latches]
      }
    }

    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master]} {
        if {$pin eq "SI"} {
          lappend stops [list flop $inst $inverters $latches]
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [output_net $inst] $inverters $latches]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [output_net $inst] [expr {$inverters + 1}] $latches]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        lappend queue [list [output_net $inst] $inverters [expr {$latches + 1}]]
      }
    }
  }
  return $stops
}

# scan ports
set ports_in {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports_in $index
  }
}
if {[llength $ports_in] != $chain_count} {
  lappend problems "the netlist has [llength $ports_in] scan_in ports, expected $chain_count"
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

# Walk each chain flop by flop
set chain_lines {}
set chain_args {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  if {$port_in eq "NULL"} {
    lappend problems "chain $chain: no port scan_in\[$chain\]"
    continue
  }
  set net [$port_in getNet]
  set length 0
  set inverters 0
  set latches 0
  set where "scan_in\[$chain\]"
  set end ""
  while {1} {
    set stops [scan_stops $net]
    if {[llength $stops] == 0} {
      if {$length == 0} {
        lappend problems "chain $chain: $where reaches no scan flop or scan_out"
      } else {
        lappend problems "chain $chain: broken after flop $length ($where), which reaches no scan flop or scan_out"
      }
      break
    }
    if {[llength $stops] > 1} {
      set names {}
      foreach stop $stops {
        set object [lindex $stop 1]
        lappend names [expr {[lindex $stop 0] eq "flop" ? [$object getName] : $object}]
      }
      lappend problems "chain $chain: $where forks to [join $names {, }]"
      break
    }
    lassign [lindex $stops 0] kind object path_inverters path_latches
    incr inverters $path_inverters
    incr latches $path_latches
    if {$kind eq "port"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict get $scan_flops $name] != 0} {
      lappend problems "chain $chain: $where leads back to $name, already on chain [expr {[dict get $scan_flops $name] - 1}]"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    incr length
    set where $name
    set net [output_net $object]
  }

  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain: scan_in\[$chain\] ends at $end"
    continue
  }

  # SDFH and SDFL flops have only QN, so each one inverts
  set invert [expr {($length + $inverters) % 2}]
  lappend chain_lines [format "chain %d  flops %5d  inverters %d  lockup latches %d  output inverted %d" \
    $chain $length $inverters $latches $invert]
  lappend chain_args "+chain$chain=$length,$invert"
}

# flops left off every chain
set missing {}
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  lappend problems "[llength $missing] of [dict size $scan_flops] scan flops are on no chain, such as [join [lrange [lsort $missing] 0 4] {, }]"
}

set report [open $report_file w]
puts $report "netlist $netlist"
puts $report "scan flops [dict size $scan_flops]"
foreach line $chain_lines {
  puts $report $line
}
foreach problem $problems {
  puts $report "FAIL: $problem"
}
close $report

foreach line $chain_lines {
  puts $line
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "FAIL: $problem"
  }
  file delete -force $args_file
  exit 1
}

set args [open $args_file w]
puts $args [join $chain_args " "]
close $args
puts "chains traced: $chain_count chains, [dict size $scan_flops] scan flops"
