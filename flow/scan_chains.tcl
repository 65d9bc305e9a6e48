# Scan chain procedures shared by the stitch and restitch stages

set scan_chain_count 8
set scan_clock_port core_clk
set scan_enable_port scan_en
set scan_lockup_master DLLx1_ASAP7_75t_R
set scan_hop_limit 20.0
set scan_hop_share 1.0

proc scan_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc lockup_latch {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

proc buffer_or_inverter {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# First flop of an atc_sync instance. Its output may feed only the second
# stage and scan muxes, so no chain ends on it and no lockup latch follows it.
proc first_sync_stage {inst} {
  return [regexp {_sync\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock domain of a clock net
# The net is traced back through buffers, inverters and clock gates to a
# port or to the output of any other cell (the fabric test clock mux). The
# domain is named after that port or net, with a leading ~ when an odd
# number of inverters lies between.
proc clock_domain {net} {
  global scan_domain_cache
  if {$net eq "NULL"} {
    return "unclocked"
  }
  set path {}
  set inverted 0
  while {1} {
    set key [$net getName]
    if {[info exists scan_domain_cache($key)]} {
      lassign $scan_domain_cache($key) root root_inverted
      set inverted [expr {$inverted ^ $root_inverted}]
      break
    }
    if {[lsearch -exact -index 0 $path $key] >= 0} {
      set root "loop through $key"
      set root_inverted 0
      break
    }
    lappend path [list $key $inverted]
    set driver [net_driver $net]
    if {$driver eq ""} {
      set root "undriven [$net getName]"
      set root_inverted 0
      break
    }
    if {[string match *dbBTerm* $driver]} {
      set root [$driver getName]
      set root_inverted 0
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[buffer_or_inverter $inst]} {
      if {[string match *INV* $master_name]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set root [$net getName]
      set root_inverted 0
      break
    }
    if {$net eq "NULL"} {
      set root "undriven input of [$inst getName]"
      set root_inverted 0
      break
    }
  }

  # Cache every net on the way, with its parity to the root
  foreach step $path {
    lassign $step name step_inverted
    set scan_domain_cache($name) [list $root [expr {$inverted ^ $step_inverted}]]
  }
  return [expr {$inverted ? "~$root" : $root}]
}

proc flop_domain {inst} {
  return [clock_domain [[$inst findITerm CLK] getNet]]
}

# Sinks of one chain net
# A chain net is followed through buffers and inverters to the SI pins of
# scan flops, the D pins of lockup latches and the scan_out ports.
proc chain_sinks {start_net} {
  set sinks {}
  set nets [list $start_net]
  set seen [dict create [$start_net getName] 1]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {([scan_flop $inst] && $pin eq "SI") || ([lockup_latch $inst] && $pin eq "D")} {
        lappend sinks $inst
      } elseif {[buffer_or_inverter $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend nets $next
        }
      }
    }
  }
  return $sinks
}

# Chains as wired
# Returns a dict from chain index to {elements problem}, where problem is
# empty for a chain that runs from scan_in[i] to scan_out[i].
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  set visited {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set elements {}
    set problem "reaches no scan flop"
    set net [$bterm getNet]
    set last [$bterm getName]
    while {$net ne "NULL"} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] == 0} {
        break
      }
      if {[llength $sinks] > 1} {
        set problem "forks after $last into [llength $sinks] branches"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq "scan_out\[$index\]"} {
          set problem ""
        } else {
          set problem "ends at [$sink getName]"
        }
        break
      }
      if {[dict exists $visited [$sink getName]]} {
        set problem "meets [$sink getName] a second time"
        break
      }
      dict set visited [$sink getName] 1
      lappend elements $sink
      set last [$sink getName]
      set net [output_net $sink]
      set problem "is broken after $last"
    }
    dict set chains $index [list $elements $problem]
  }
  return $chains
}

proc chain_flops {elements} {
  set flops {}
  foreach inst $elements {
    if {[scan_flop $inst]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc hop_length {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [scan_um [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
}

# Chain check
# Every scan flop must be on exactly one of the chains, every chain must run
# from its scan_in to its scan_out, the lengths may differ by one flop, and
# a chain may change clock domain only through one lockup latch clocked in
# the launching flop's domain. Returns the chains as lists of elements.
proc check_chains {} {
  global scan_chain_count scan_clock_port scan_enable_port scan_hop_limit scan_hop_share
  set block [ord::get_db_block]
  set problems {}
  set chains [trace_chains]

  # Ports and continuity
  set out_ports 0
  foreach bterm [$block getBTerms] {
    incr out_ports [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]
  }
  if {[dict size $chains] != $scan_chain_count || $out_ports != $scan_chain_count} {
    lappend problems "[dict size $chains] scan_in and $out_ports scan_out ports, expected $scan_chain_count of each"
  }
  set result {}
  set lengths {}
  set on_chains {}
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] elements problem
    if {$problem ne ""} {
      lappend problems "the chain from scan_in\[$index\] $problem"
    }
    lappend result $elements
    set flops [chain_flops $elements]
    lappend lengths [llength $flops]
    foreach flop $flops {
      dict set on_chains [$flop getName] 1
    }
  }

  # Every scan flop on a chain, shifted by the scan clock and enable
  set missing {}
  set scan_count 0
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  foreach inst [$block getInsts] {
    if {![scan_flop $inst]} continue
    incr scan_count
    if {![dict exists $on_chains [$inst getName]]} {
      lappend missing [$inst getName]
    }
    set domain [string trimleft [flop_domain $inst] ~]
    if {$domain ne $scan_clock_port} {
      set shift_clock 0
      set root_net [$block findNet $domain]
      set driver [expr {$root_net eq "NULL" ? "" : [net_driver $root_net]}]
      if {$driver ne "" && [string match *dbITerm* $driver]} {
        foreach iterm [[$driver getInst] getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
              [clock_domain [$iterm getNet]] eq $scan_clock_port} {
            set shift_clock 1
          }
        }
      }
      if {!$shift_clock} {
        lappend problems "scan flop [$inst getName] is clocked from $domain, which $scan_clock_port does not reach"
      }
    }
    set enable [chain_enable [[$inst findITerm SE] getNet]]
    if {$enable ne $enable_net} {
      lappend problems "scan flop [$inst getName] has SE from no buffer of $scan_enable_port"
    }
  }
  if {[llength $missing]} {
    lappend problems "[llength $missing] of $scan_count scan flops are on no chain, such as [lrange $missing 0 4]"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "chain lengths differ by more than one flop: $lengths"
  }

  # Domains, lockup latches and synchronizers along each chain
  set hops 0
  set long_hops 0
  foreach elements $result {
    set previous ""
    set flop ""
    set latch ""
    foreach inst $elements {
      if {$previous ne ""} {
        incr hops
        if {[hop_length $previous $inst] > $scan_hop_limit} {
          incr long_hops
        }
      }
      set previous $inst
      if {[lockup_latch $inst]} {
        if {$latch ne "" || $flop eq ""} {
          lappend problems "lockup latch [$inst getName] follows no flop"
        }
        set latch $inst
        continue
      }
      if {$flop ne ""} {
        set launch [flop_domain $flop]
        set capture [flop_domain $inst]
        if {$launch ne $capture && $latch eq ""} {
          lappend problems "[$flop getName] ($launch) feeds [$inst getName] ($capture) without a lockup latch"
        }
        if {$launch eq $capture && $latch ne ""} {
          lappend problems "lockup latch [$latch getName] lies between two flops of $launch"
        }
        if {$latch ne "" && [clock_domain [[$latch findITerm CLK] getNet]] ne $launch} {
          lappend problems "lockup latch [$latch getName] is not clocked in the domain of [$flop getName]"
        }
        if {$latch ne "" && [first_sync_stage $flop]} {
          lappend problems "synchronizer stage [$flop getName] feeds lockup latch [$latch getName]"
        }
      }
      set flop $inst
      set latch ""
    }
    if {$latch ne ""} {
      lappend problems "lockup latch [$latch getName] ends a chain"
    }
    if {$flop ne "" && [first_sync_stage $flop]} {
      lappend problems "a chain ends on synchronizer stage [$flop getName]"
    }
  }
  if {$hops && 100.0 * $long_hops / $hops >= $scan_hop_share} {
    lappend problems [format "%d of %d hops are over %.0f um" $long_hops $hops $scan_hop_limit]
  }

  if {[llength $problems]} {
    foreach problem [lrange $problems 0 29] {
      puts "scan: $problem"
    }
    if {[llength $problems] > 30} {
      puts "scan: and [expr {[llength $problems] - 30}] more"
    }
    error "scan chains fail [llength $problems] checks"
  }
  return $result
}

# Net that an SE pin takes its enable from, through buffers only
proc chain_enable {net} {
  global scan_enable_cache
  if {$net eq "NULL"} {
    return NULL
  }
  set key [$net getName]
  if {![info exists scan_enable_cache($key)]} {
    set driver [net_driver $net]
    set source $net
    if {$driver ne "" && [string match *dbITerm* $driver]} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set source [chain_enable [[$inst findITerm A] getNet]]
      }
    }
    set scan_enable_cache($key) $source
  }
  return $scan_enable_cache($key)
}

# Chain figures
# One line per chain and a total, as text lines. A hop joins two
# consecutive elements at their origins, and the port hops are left out.
proc chain_table {chains} {
  global scan_hop_limit
  set lines {}
  lappend lines [format "%-5s %6s %7s %-27s %8s %6s %9s %9s %9s  %s" chain flops lockups \
    "region (um)" "longest" "mean" "wire (um)" "over [format %.0f $scan_hop_limit] um" "same net" domains]
  set totals {flops 0 lockups 0 long 0 hops 0 wire 0.0 shared 0}
  set longest_all 0.0
  set index 0
  foreach elements $chains {
    set flops [chain_flops $elements]
    set domains {}
    set x_values {}
    set y_values {}
    foreach flop $flops {
      set domain [flop_domain $flop]
      if {[lindex $domains end] ne $domain} {
        lappend domains $domain
      }
      lassign [$flop getLocation] x y
      lappend x_values $x
      lappend y_values $y
    }
    set long 0
    set longest 0.0
    set wire 0.0
    set shared 0
    set previous ""
    foreach inst $elements {
      if {$previous ne ""} {
        set length [hop_length $previous $inst]
        set wire [expr {$wire + $length}]
        set longest [expr {max($longest, $length)}]
        if {$length > $scan_hop_limit} {
          incr long
        }
        if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
          incr shared
        }
      }
      set previous $inst
    }
    set hops [expr {max(1, [llength $elements] - 1)}]
    set lockups [expr {[llength $elements] - [llength $flops]}]
    set region [format "%.1f %.1f %.1f %.1f" \
      [scan_um [tcl::mathfunc::min {*}$x_values]] [scan_um [tcl::mathfunc::min {*}$y_values]] \
      [scan_um [tcl::mathfunc::max {*}$x_values]] [scan_um [tcl::mathfunc::max {*}$y_values]]]
    lappend lines [format "%-5d %6d %7d %-27s %8.1f %6.2f %9.0f %9d %9d  %s" $index [llength $flops] \
      $lockups $region $longest [expr {$wire / $hops}] $wire $long $shared [join $domains " > "]]
    dict incr totals flops [llength $flops]
    dict incr totals lockups $lockups
    dict incr totals long $long
    dict incr totals hops $hops
    dict incr totals shared $shared
    dict set totals wire [expr {[dict get $totals wire] + $wire}]
    set longest_all [expr {max($longest_all, $longest)}]
    incr index
  }
  dict with totals {
    lappend lines [format "%-5s %6d %7d %-27s %8.1f %6.2f %9.0f %9d %9d" total $flops $lockups "" \
      $longest_all [expr {$wire / $hops}] $wire $long $shared]
    lappend lines ""
    lappend lines [format "%d of %d hops (%.2f%%) over %.0f um, %d (%.1f%%) between two sinks of one clock net" \
      $long $hops [expr {100.0 * $long / $hops}] $scan_hop_limit $shared [expr {100.0 * $shared / $hops}]]
  }
  return $lines
}

# Figures, then the order from scan_in to scan_out
proc write_chain_report {file chains title {earlier {}}} {
  set channel [open $file w]
  puts $channel $title
  puts $channel ""
  puts $channel [join [chain_table $chains] "\n"]
  if {[llength $earlier]} {
    puts $channel ""
    puts $channel [lindex $earlier 0]
    puts $channel ""
    puts $channel [join [lrange $earlier 1 end] "\n"]
  }
  puts $channel ""
  puts $channel "A hop joins two consecutive elements at their origins, and the port hops are left out."
  puts $channel "Every scan flop shifts out its QN, so each inverts. Lockup latches and scan_out buffers do not."

  set index 0
  foreach elements $chains {
    puts $channel ""
    puts $channel "chain $index, scan_in\[$index\] to scan_out\[$index\]"
    set position 0
    foreach inst $elements {
      lassign [$inst getLocation] x y
      set kind [expr {[lockup_latch $inst] ? "lockup" : [incr position]}]
      puts $channel [format "  %-6s %8.3f %8.3f  %-15s %-40s %s" $kind [scan_um $x] [scan_um $y] \
        [flop_domain $inst] [[[$inst findITerm CLK] getNet] getName] [$inst getName]]
    }
    incr index
  }
  close $channel
}

# Wiring
proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Places a new cell beside a flop; detailed placement legalises it later.
proc place_beside {inst neighbour} {
  lassign [$neighbour getLocation] x y
  set box [$neighbour getBBox]
  $inst setOrient [$neighbour getOrient]
  $inst setLocation [$box xMax] $y
  $inst setPlacementStatus PLACED
}

proc connect_input {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Joins the ordered flops of one chain, with a lockup latch at each change
# of domain, and returns the latches. Latches in spare are used first.
proc wire_chain {index flops latch_spare} {
  global scan_lockup_master
  set block [ord::get_db_block]
  set latches {}
  set net [scan_in_buffer $index]
  set previous ""
  set serial 0
  foreach flop $flops {
    if {$previous ne "" && [flop_domain $previous] ne [flop_domain $flop]} {
      if {[llength $latch_spare]} {
        set latch [lindex $latch_spare 0]
        set latch_spare [lrange $latch_spare 1 end]
      } else {
        while {[$block findInst "scan_lockup_${index}_$serial"] ne "NULL"} {
          incr serial
        }
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_master] \
          "scan_lockup_${index}_$serial"]
      }
      place_beside $latch $previous
      connect_input [$latch findITerm D] $net
      connect_input [$latch findITerm CLK] [[$previous findITerm CLK] getNet]
      set net [output_net $latch]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$latch getName]_q"]
        [$latch findITerm Q] connect $net
      }
      lappend latches $latch
    }
    connect_input [$flop findITerm SI] $net
    set net [flop_output $flop]
    set previous $flop
  }
  return [list $latches $net $previous]
}

# Buffers scan_in[index] at its pin and returns the buffered net. The
# port's own net then reaches no logic, as the electrical rules ask.
proc scan_in_buffer {index} {
  global buffer_cell
  set block [ord::get_db_block]
  set name "scan_in_buffer_$index"
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} {
    return [output_net $buffer]
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] $name]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $net
  set pin [$scan_in getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [expr {max([$core yMin], [$pin yMin] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Drives scan_out[index] from a buffer beside the last flop of its chain.
proc wire_scan_out {index net last buffer_master} {
  set block [ord::get_db_block]
  set name "scan_out_buffer_$index"
  set buffer [$block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    [$buffer findITerm Y] connect $port_net
    [$block findBTerm "scan_out\[$index\]"] connect $port_net
  }
  connect_input [$buffer findITerm A] $net
  place_at_port $buffer [$block findBTerm "scan_out\[$index\]"]
}

# A port buffer goes inside the core next to its pin, so that the wire from
# the chain's last flop is the chain's own hop and the port sees the
# buffer's pin; the legalizer then finds it a site.
proc place_at_port {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xCenter]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yCenter]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Moves a synchronizer's first stage away from the end of its domain run,
# so that only a scan flop of its own domain follows it.
proc guard_sync_stages {flops} {
  set count [llength $flops]
  for {set position 0} {$position < $count} {incr position} {
    set flop [lindex $flops $position]
    if {![first_sync_stage $flop]} continue
    set next [lindex $flops [expr {$position + 1}]]
    if {$next ne "" && [flop_domain $next] eq [flop_domain $flop]} continue
    for {set other [expr {$position - 1}]} {$other >= 0} {incr other -1} {
      set candidate [lindex $flops $other]
      if {[flop_domain $candidate] ne [flop_domain $flop]} break
      if {![first_sync_stage $candidate]} {
        lset flops $position $candidate
        lset flops $other $flop
        break
      }
    }
  }
  return $flops
}

# Serpentine order
# Items are {payload x y}. They are taken in columns of the given width from
# west to east, and each column is walked up or down, whichever starts
# nearer the previous item. Returns the payloads.
proc serpentine {items column_width start} {
  set columns {}
  foreach item $items {
    lassign $item payload x y
    dict lappend columns [expr {int(floor($x / $column_width))}] $item
  }
  lassign $start current_x current_y
  set order {}
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    lassign [lindex $members 0] - bottom_x bottom_y
    lassign [lindex $members end] - top_x top_y
    set to_bottom [expr {abs($bottom_x - $current_x) + abs($bottom_y - $current_y)}]
    set to_top [expr {abs($top_x - $current_x) + abs($top_y - $current_y)}]
    if {$to_top < $to_bottom} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    lassign [lindex $members end] - current_x current_y
  }
  return $order
}

proc located {flops} {
  return [lmap flop $flops {list $flop {*}[$flop getLocation]}]
}

# Greedy nearest-neighbour path through flops from a start point
proc nearest_path {flops start} {
  set left [located $flops]
  lassign $start current_x current_y
  set path {}
  while {[llength $left]} {
    set best 0
    set best_length ""
    set position 0
    foreach item $left {
      lassign $item - x y
      set length [expr {abs($x - $current_x) + abs($y - $current_y)}]
      if {$best_length eq "" || $length < $best_length} {
        set best $position
        set best_length $length
      }
      incr position
    }
    lassign [lindex $left $best] flop current_x current_y
    lappend path $flop
    set left [lreplace $left $best $best]
  }
  return $path
}

proc path_length {start flops end} {
  set points [list $start {*}[lmap flop $flops {$flop getLocation}]]
  if {$end ne ""} {
    lappend points $end
  }
  set length 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# Splits flops into clusters whose members lie within gap of another member
proc clusters {flops gap} {
  set cells {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend cells [list [expr {$x / $gap}] [expr {$y / $gap}]] $flop
  }
  set assigned {}
  set result {}
  foreach flop $flops {
    if {[dict exists $assigned $flop]} continue
    dict set assigned $flop 1
    set cluster [list $flop]
    set queue [list $flop]
    while {[llength $queue]} {
      set member [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lassign [$member getLocation] x y
      set cell_x [expr {$x / $gap}]
      set cell_y [expr {$y / $gap}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$cell_x + $dx}] [expr {$cell_y + $dy}]]
          if {![dict exists $cells $key]} continue
          foreach other [dict get $cells $key] {
            if {[dict exists $assigned $other]} continue
            lassign [$other getLocation] other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) <= $gap} {
              dict set assigned $other 1
              lappend cluster $other
              lappend queue $other
            }
          }
        }
      }
    }
    lappend result $cluster
  }
  return $result
}

proc centroid {flops} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

# Runs of one domain, in chain order
proc domain_runs {flops} {
  set runs {}
  set current ""
  set run {}
  foreach flop $flops {
    set domain [flop_domain $flop]
    if {$domain ne $current && [llength $run]} {
      lappend runs $run
      set run {}
    }
    set current $domain
    lappend run $flop
  }
  if {[llength $run]} {
    lappend runs $run
  }
  return $runs
}
