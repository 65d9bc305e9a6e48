# Procedures used by both the floorplan and the target checks

# Pending rows
# A row of signoff/pending whose key starts with the script's prefix and has
# no colon belongs to the script. A listed miss is reported as open, and a
# listed target that is met fails, so that its row gets removed.
proc read_pending {prefix} {
  set ::target_prefix $prefix
  set ::target_failures 0
  set ::pending {}
  if {![file exists signoff/pending]} return
  set pattern [format {^(%s_[^\s:]+)(\s|$)} $prefix]
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp $pattern $line -> key]} {
      dict set ::pending $key 0
    }
  }
  close $channel
}

proc report_target {name figure limit problems} {
  set key ${::target_prefix}_$name
  if {[llength $problems] == 0} {
    set verdict PASS
  } elseif {[dict exists $::pending $key]} {
    set verdict OPEN
    dict set ::pending $key 1
  } else {
    set verdict FAIL
    incr ::target_failures
  }
  puts "$verdict $key: $figure (limit: $limit)"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if {[llength $problems] > 20} {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
}

# A target whose check stops with an error fails with the message.
proc judge {name limit command} {
  if {[catch {uplevel #0 $command} result]} {
    report_target $name "not measured" $limit [list "the check could not run: $result"]
  } else {
    report_target $name {*}$result
  }
}

proc finish_targets {script} {
  dict for {key used} $::pending {
    if {!$used} {
      puts "FAIL $key: signoff/pending lists it, but it no longer fails"
      incr ::target_failures
    }
  }
  if {$::target_failures} {
    puts "$script: $::target_failures target(s) missed"
    exit 1
  }
  set open_count [tcl::mathop::+ 0 {*}[dict values $::pending]]
  if {$open_count} {
    puts "$script: $open_count target(s) open, listed in signoff/pending; the rest met"
  } else {
    puts "$script: all targets met"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Fill, decap and tap cells carry no logic.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Utilization
# Placed standard cells with taps, and the macros, over the core area. Fill
# and decap are left out.
proc utilization {low high} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [master_area $master]}]
  }
  set figure [expr {100.0 * $used / $core_area}]
  set limit [expr {$low > 0 ? [format "%.1f%% to %.1f%%" $low $high] : [format "at most %.1f%%" $high]}]
  set problems {}
  if {$figure < $low || $figure > $high} {
    lappend problems [format "%.1f%% is outside %s" $figure $limit]
  }
  return [list [format "%.1f%% of %.0f um2" $figure $core_area] $limit $problems]
}

# Outline
proc outline {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {$width / $height}]
  set problems {}
  if {![[$block getDieAreaPolygon] isRect]} {
    lappend problems "the die is not a rectangle"
  }
  if {$aspect < 1.5 || $aspect > 1.7} {
    lappend problems [format "aspect ratio %.2f is not near 1.6 with the long side north" $aspect]
  }
  return [list [format "%.2f x %.2f um, %.2f:1" $width $height $aspect] \
    "1.5:1 to 1.7:1, long side north" $problems]
}

# Macro row
# West to east: the context macro, then four slices of a tag macro (R180)
# and a translation macro (MX), pin edges facing across 15 um.
proc macro_row {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [um [[$inst getBBox] xMin]] $inst]
    }
  }
  set macros [lsort -real -index 0 $macros]
  if {[llength $macros] != 9} {
    lappend problems "found [llength $macros] macros, expected 9"
  }

  set expected_roles {context tag translation tag translation tag translation tag translation}
  set expected_orient {context MX tag R180 translation MX}
  set previous ""
  set slice 0
  foreach pair $macros role $expected_roles {
    set inst [lindex $pair 1]
    if {$inst eq "" || $role eq ""} break
    set name [$inst getName]
    set box [$inst getBBox]
    if {![string match *$role* $name]} {
      lappend problems "$name is where the $role macro belongs"
    }
    if {[$inst getOrient] ne [dict get $expected_orient $role]} {
      lappend problems "$name is [$inst getOrient], expected [dict get $expected_orient $role]"
    }
    if {![$inst isFixed]} {
      lappend problems "$name is not fixed"
    }
    if {[$box yMin] != [$core yMin]} {
      lappend problems "$name does not stand on the south core edge"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }

    # Read data must come out at the north end, clock at the south end.
    set read_pin [[$inst findITerm {rd_out[0]}] getBBox]
    set clock_pin [[$inst findITerm clk] getBBox]
    if {[$read_pin yMin] <= [$clock_pin yMin]} {
      lappend problems "$name has its read data at the south end"
    }

    # Pin edge facing the channel
    set pin_x [um [$read_pin xMin]]
    set pin_edge [expr {abs($pin_x - [um [$box xMin]]) < 0.1 ? "west" : "east"}]
    if {$previous ne ""} {
      set west_box [[lindex $previous 0] getBBox]
      set gap [expr {[um [$box xMin]] - [um [$west_box xMax]]}]
      if {$role eq "translation"} {
        if {abs($gap - 15.0) > 0.1} {
          lappend problems [format "slice %d channel is %.3f um, expected 15" $slice $gap]
        }
        if {$pin_edge ne "west" || [lindex $previous 1] ne "east"} {
          lappend problems "slice $slice macros do not face each other"
        }
        incr slice
      } elseif {abs($gap) > 0.001} {
        lappend problems [format "%s is %.3f um from its western neighbour, expected back to back" $name $gap]
      }
    }
    set previous [list $inst $pin_edge]
  }
  return [list "[llength $macros] macros, $slice slices" \
    "context macro then four facing slices, flush south, read data north" $problems]
}

# Pin sides and order
# North channels run west to east in the partners' port-list order, each
# with its fields from bit 0 upward, then valid and ready. West pins run
# north to south.
set north_channels {
  {db_ring 8 db_head 16 db_valid 1 db_ready 1}
  {dma_req_iova 64 dma_req_func 6 dma_req_tag 10 dma_req_valid 1 dma_req_ready 1}
  {dma_rsp_tag 10 dma_rsp_status 2 dma_rsp_page 52 dma_rsp_perm 8 dma_rsp_valid 1 dma_rsp_ready 1}
  {ats_req_tag 8 ats_req_func 6 ats_req_page 52 ats_req_valid 1 ats_req_ready 1}
  {ats_cpl_tag 8 ats_cpl_status 2 ats_cpl_page 52 ats_cpl_size 2 ats_cpl_perm 8 ats_cpl_valid 1 ats_cpl_ready 1}
  {inv_req_itag 5 inv_req_func 6 inv_req_page 52 inv_req_size 1 inv_req_global 1 inv_req_valid 1 inv_req_ready 1}
  {inv_cpl_func 6 inv_cpl_itag 5 inv_cpl_valid 1 inv_cpl_ready 1}
}
set west_fields {
  ahb_hsel 1 ahb_haddr 14 ahb_htrans 2 ahb_hwrite 1 ahb_hsize 3 ahb_hwdata 32 ahb_hready 1
  ahb_hreadyout 1 ahb_hresp 1 ahb_hrdata 32
  tck 1 tms 1 tdi 1 tdo 1 trst_n 1 scan_en 1 scan_in 8 scan_out 8
  core_clk 1 fab_clk 1 por_n 1 core_rst_n 1 fab_rst_n 1
}

proc expand {fields} {
  set names {}
  foreach {field width} $fields {
    if {$width == 1} {
      lappend names $field
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$field\[$bit\]"
      }
    }
  }
  return $names
}

proc pin_place {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set die [$block getDieArea]
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer $inside]
}

proc edge_problems {names side layer} {
  set die [[ord::get_db_block] getDieArea]
  set die_height [um [$die dy]]
  set problems {}
  set previous ""
  foreach name $names {
    set place [pin_place $name]
    if {$place eq ""} {
      lappend problems "port $name is missing or has no pin"
      continue
    }
    lassign $place x y pin_layer inside
    if {!$inside} {
      lappend problems "$name reaches outside the die"
    }
    set on_edge [expr {$side eq "north" ? abs($y - $die_height) < 0.2 : abs($x) < 0.2}]
    if {!$on_edge} {
      lappend problems "$name is not on the $side edge"
    }
    if {$pin_layer ne $layer} {
      lappend problems "$name is on $pin_layer, expected $layer"
    }
    if {$previous ne ""} {
      set ordered [expr {$side eq "north" ? $x > [lindex $previous 1] : $y < [lindex $previous 2]}]
      if {!$ordered} {
        lappend problems "$name is out of order after [lindex $previous 0] on the $side edge"
      }
    }
    set previous [list $name $x $y]
  }
  return $problems
}

proc pin_sides {north_layer west_layer} {
  set north_names {}
  foreach channel $::north_channels {
    lappend north_names {*}[expand $channel]
  }
  set west_names [expand $::west_fields]
  set problems [edge_problems $north_names north $north_layer]
  lappend problems {*}[edge_problems $west_names west $west_layer]

  # Two block pins more for the supplies
  set listed [expr {[llength $north_names] + [llength $west_names]}]
  set pin_count [llength [[ord::get_db_block] getBTerms]]
  if {$pin_count - 2 != $listed} {
    lappend problems "$pin_count block pins with supplies, $listed expected"
  }
  return [list "[llength $north_names] north on $north_layer, [llength $west_names] west on $west_layer" \
    "specification order, channels north, AHB, TAP, scan and clocks west" $problems]
}

# Supply straps above M7
# Returns the problems of a grid whose straps miss M8 or M9 on any supply
# net and, with signals set, of special wires of other nets above M7.
proc strap_problems {signals} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_signal_level [[$tech findLayer M7] getRoutingLevel]
  set problems {}
  foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_signal_level} continue
        dict set layers [$layer getName] 1
      }
    }
    if {!$supply} {
      if {!$signals} continue
      foreach layer_name [dict keys $layers] {
        lappend problems "[$net getName] has a special wire on $layer_name"
      }
      continue
    }
    foreach layer_name {M8 M9} {
      if {![dict exists $layers $layer_name]} {
        lappend problems "supply [$net getName] has no strap on $layer_name"
      }
    }
  }
  return $problems
}

# Scan chains
# Each chain is traced from scan_in[i] through buffers and inverters to the
# SI pin of a scan flop or the D pin of a lockup latch, and on from that
# element's output, until it reaches scan_out[i].
proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc lockup_latch {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

proc chain_sinks {start_net} {
  set sinks {}
  set nets [list $start_net]
  set seen [dict create $start_net 1]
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
      set master_name [[$inst getMaster] getName]
      if {([scan_flop $inst] && $pin eq "SI") || ([lockup_latch $inst] && $pin eq "D")} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend nets $next
          }
        }
      }
    }
  }
  return $sinks
}

proc element_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Returns a list of {port elements end} per scan_in port, where end is
# empty for a chain that reaches its own scan_out.
proc trace_chains {} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  set chains {}
  set visited {}
  foreach pair [lsort -integer -index 0 $ports] {
    lassign $pair index bterm
    set port [$bterm getName]
    set elements {}
    set end "reaches no scan flop"
    set net [$bterm getNet]
    set last $port
    while {$net ne "NULL"} {
      set sinks [chain_sinks $net]
      if {[llength $sinks] == 0} {
        set end [expr {[llength $elements] ? "is broken after $last" : "reaches no scan flop"}]
        break
      }
      if {[llength $sinks] > 1} {
        set end "forks after $last into [llength $sinks] branches"
        break
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        set end [expr {[$sink getName] eq "scan_out\[$index\]" ? "" : "ends at [$sink getName]"}]
        break
      }
      if {[dict exists $visited $sink]} {
        set end "meets [$sink getName] a second time"
        break
      }
      dict set visited $sink 1
      lappend elements $sink
      set last [$sink getName]
      set net [element_output $sink]
      set end "is broken after $last"
    }
    lappend chains [list $port $elements $end]
  }
  return $chains
}

proc flop_count {elements} {
  set count 0
  foreach inst $elements {
    incr count [scan_flop $inst]
  }
  return $count
}

proc chain_count {chains expected} {
  set problems {}
  set complete 0
  set on_chains 0
  foreach chain $chains {
    lassign $chain port elements end
    if {$end eq ""} {
      incr complete
    } else {
      lappend problems "the chain from $port $end"
    }
    incr on_chains [flop_count $elements]
  }
  if {[llength $chains] != $expected} {
    lappend problems "[llength $chains] scan_in ports, expected $expected"
  }

  # Every scan flop on a chain
  set scan_flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    incr scan_flops [scan_flop $inst]
  }
  if {$on_chains != $scan_flops} {
    lappend problems "[expr {$scan_flops - $on_chains}] of $scan_flops scan flops are on no chain"
  }
  return [list "$complete complete chains, $on_chains of $scan_flops scan flops" \
    "$expected chains from scan_in to scan_out, every scan flop on one" $problems]
}

proc chain_balance {chains max_pct} {
  set lengths {}
  set problems {}
  foreach chain $chains {
    lassign $chain port elements end
    if {$end ne ""} {
      lappend problems "the chain from $port is incomplete"
      continue
    }
    lappend lengths [flop_count $elements]
  }
  if {[llength $lengths] == 0} {
    return [list "no complete chain" [format "longest within %.0f%% of the mean" $max_pct] \
      [list "no complete chain to measure"]]
  }
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  set longest [tcl::mathfunc::max {*}$lengths]
  set excess [expr {$mean > 0 ? 100.0 * ($longest - $mean) / $mean : 100.0}]
  if {$excess > $max_pct} {
    lappend problems [format "longest chain %d flops is %.2f%% over the mean of %.1f" $longest $excess $mean]
  }
  return [list [format "longest %d, mean %.1f, %.2f%% over (%s)" $longest $mean $excess [join $lengths " "]] \
    [format "longest within %.0f%% of the mean" $max_pct] $problems]
}

# A hop joins two consecutive elements of a chain. The hops from scan_in and
# to scan_out are left out, since the ports are on the west edge.
proc chain_hops {chains max_um max_pct} {
  set hops 0
  set long_hops 0
  set longest 0.0
  set problems {}
  foreach chain $chains {
    lassign $chain port elements end
    if {$end ne ""} {
      lappend problems "the chain from $port is incomplete"
    }
    set previous ""
    foreach inst $elements {
      lassign [$inst getLocation] x y
      if {$previous ne ""} {
        lassign $previous previous_x previous_y
        set length [um [expr {abs($x - $previous_x) + abs($y - $previous_y)}]]
        incr hops
        if {$length > $max_um} {
          incr long_hops
        }
        set longest [expr {max($longest, $length)}]
      }
      set previous [list $x $y]
    }
  }
  if {$hops == 0} {
    return [list "no hops" [format "under %.0f%% of hops over %.0f um" $max_pct $max_um] \
      [list "no chain has a hop to measure"]]
  }
  set share [expr {100.0 * $long_hops / $hops}]
  if {$share >= $max_pct} {
    lappend problems [format "%d of %d hops (%.2f%%) are over %.0f um" $long_hops $hops $share $max_um]
  }
  return [list [format "%d of %d hops over %.0f um (%.2f%%), longest %.1f um" $long_hops $hops $max_um $share $longest] \
    [format "under %.0f%% of hops over %.0f um" $max_pct $max_um] $problems]
}
