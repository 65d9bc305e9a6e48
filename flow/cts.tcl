# atc clock tree
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count

read_db $build_dir/3_stitch.odb
source $platform_dir/liberty_suppressions.tcl

read_corner_views
read_sdc $::env(FLOW_SDC)
set_wire_parasitics
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$signal_layer_max

# The platform estimates clock wires at 51 ohm/um, but the tree runs on
# M5 and above, which has 19.
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder puts the macros on a tree of their own and balances it
# badly against the registers. Their pins are taken off core_clk here and
# driven from near the root once the register tree is built.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

# Register tree
# Dummy loads are left out, because the tree builder stopped with CTS-0118
# on the inverter that it picked for them.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Long leaves
# A leaf whose cluster holds one register far from the others breaks the
# clock slew limit at TT through its wire alone (61.5 ps at 63 um in
# runs/018), and neither this stage's estimate nor global route's picks the
# leaf that the router then lays on the higher-resistance layers (runs/019).
# With FLOW_TREE_LEAF_SPAN set (um), every leaf buffer whose farthest
# register lies farther than that from it moves to the centre of its
# registers' bounding box, before any wire exists; the legalization below
# places it. The flow sets 40 um (flow/flow.mk); unset or 0, the rule is off.
set leaf_span_limit [expr {[info exists ::env(FLOW_TREE_LEAF_SPAN)] ? $::env(FLOW_TREE_LEAF_SPAN) : 0}]
if {$leaf_span_limit > 0} {
  set unit [$block getDbUnitsPerMicron]
  set leaves_moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] found driver_x driver_y
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} continue
    set far 0
    foreach x $xs y $ys {
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
    if {$far <= $leaf_span_limit * $unit} continue
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set after 0
    foreach x $xs y $ys {
      set after [expr {max($after, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
    incr leaves_moved
    puts [format "long leaf %s: %d registers, farthest %.1f um before, %.1f um after" \
            [$inst getName] [llength $xs] [expr {double($far) / $unit}] [expr {double($after) / $unit}]]
  }
  puts "long leaves: $leaves_moved leaf buffers moved, farthest register over $leaf_span_limit um"
}

# Macro clock taps
# Each macro gets a buffer of its own beside its clock pin. Its input taps
# the register tree at the net whose arrival puts the macro about 55 ps
# ahead of the registers' mean at the fast corner. That pays most of the
# macro's hold time and leaves its write paths all but the advance. The
# choice is measured on the built branch and corrected.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc fast_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $found core_clk fast]]
}

proc register_mean {} {
  global macro_master
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies [list $macro_master]] core_clk] {
    if {[dict exists $corners fast]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $corners fast]]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Clock gate branches
# The tree builder hangs every clock gate on a tree of its own (its tree
# "for macros", 465 sinks here) and balances that tree against the
# registers coarsely: the registers behind a gate arrived from 16 ps before
# to 26 ps after the registers' mean at the fast corner on placement
# parasitics, and the early ones launched into late leaves of the register
# tree (the worst hold path at sign-off in runs/013, from slice 2's
# translation gate). Each gate's registers are measured here, and a gate
# whose registers' mean lies more than 8 ps early gets clock buffers in
# front of its clock pin, one for each 10 ps and at most two a round. A
# late gate is only reported: moving its clock pin up the tree put long
# wires on the upper nets and made the late gates later (up to 48 ps).
# Nothing here touches a macro's clock pin.
set gate_tolerance 8.0
set gate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set unit [$block getDbUnitsPerMicron]
proc fast_register_times {} {
  global macro_master
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [list $macro_master]] core_clk] {
    if {[dict exists $corners fast]} {
      dict set times [string map {\\ {}} [sta::get_full_name $pin]] [sta::time_sta_ui [dict get $corners fast]]
    }
  }
  return $times
}

# The registers below each gate, through the buffers of its own tree
set gate_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set driver_net [[$inst findITerm CLK] getNet]
  if {$driver_net eq "NULL"} continue
  set frontier [list [[$inst findITerm GCLK] getNet]]
  set pins {}
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} continue
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend frontier [[$load findITerm Y] getNet]
        continue
      }
      lappend pins [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $pins]} {
    dict set gate_registers [$inst getName] $pins
  }
}

# The reference is the mean of the registers behind no gate, which no
# gate buffer moves. Measured against the mean of all registers, each
# round's delays raised the mean, and the gates chased it (runs/014).
proc gate_offsets {} {
  global gate_registers
  set times [fast_register_times]
  set gated {}
  dict for {gate pins} $gate_registers {
    foreach pin $pins { dict set gated $pin 1 }
  }
  set sum 0.0
  set count 0
  dict for {pin time} $times {
    if {![dict exists $gated $pin]} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set offsets {}
  dict for {gate pins} $gate_registers {
    set sum 0.0
    set count 0
    foreach pin $pins {
      if {[dict exists $times $pin]} {
        set sum [expr {$sum + [dict get $times $pin]}]
        incr count
      }
    }
    if {$count} {
      dict set offsets $gate [expr {$sum / $count - $mean}]
    }
  }
  return $offsets
}

proc print_gate_spread {label offsets} {
  set values [dict values $offsets]
  set outside 0
  foreach value $values {
    if {abs($value) > $::gate_tolerance} { incr outside }
  }
  puts [format "clock gates %s: %d gates, registers' mean from %.1f to %.1f ps of the ungated registers' mean (fast), %d outside %.0f ps" \
    $label [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $outside $::gate_tolerance]
}

estimate_parasitics -placement
set gate_offsets [gate_offsets]
print_gate_spread "as built" $gate_offsets
set gate_buffers 0
set gates_delayed {}
for {set round 1} {$round <= 4} {incr round} {
  set moved 0
  dict for {gate offset} $gate_offsets {
    if {$offset >= -$gate_tolerance} continue
    set inst [$block findInst $gate]
    set clock_iterm [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set count [expr {min(2, int(ceil(-$offset / 10.0)))}]
    for {set index 0} {$index < $count} {incr index} {
      incr gate_buffers
      set buffer [odb::dbInst_create $block $gate_buffer clkgate_delay_$gate_buffers]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block clkgate_delay_net_$gate_buffers]
      $net setSigType CLOCK
      set upstream [$clock_iterm getNet]
      $clock_iterm disconnect
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm Y] connect $net
      $clock_iterm connect $net
    }
    dict incr gates_delayed $gate $count
    incr moved
  }
  global_connect
  estimate_parasitics -placement
  set gate_offsets [gate_offsets]
  print_gate_spread "after round $round ($moved delayed)" $gate_offsets
  if {!$moved} break
}
puts "clock gates: [dict size $gates_delayed] delayed with $gate_buffers buffers"
foreach gate [lsort [dict keys $gates_delayed]] {
  puts [format "clock gate delayed: %s, %d buffers, registers now %.1f ps from the mean" \
    $gate [dict get $gates_delayed $gate] [dict get $gate_offsets $gate]]
}
dict for {gate offset} $gate_offsets {
  if {$offset > $gate_tolerance} {
    puts [format "clock gate late: %s, registers %.1f ps after the mean" $gate $offset]
  }
}

# Tree nets of core_clk, from the port down through the tree's buffers
set taps {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] ||
        [string match clkbuf_macro_* [$inst getName]] || [string match clkgate_delay_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    lappend taps [list [$inst getName] $output]
    lappend frontier [$output getNet]
  }
}
if {![llength $taps]} {
  error "no buffer found on the core_clk tree"
}

set register_mean [register_mean]
set target_advance 57.0
set tap_arrival {}
foreach tap $taps {
  lassign $tap name output
  dict set tap_arrival $name [fast_arrival [get_pins $name/Y]]
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set unit [$block getDbUnitsPerMicron]
set branch_delay 20.0
set macro_branch {}
foreach iterm $macro_pins {
  set macro [$iterm getInst]
  set name [string map {. _} [$macro getName]]
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]

  # The pins face the channel, so the buffer goes into the channel.
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - 3 * $unit}]
  } else {
    set x [expr {[$macro_box xMax] + $unit}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$name]
  $buffer setLocation $x [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  dict set macro_branch [$macro getName] [list $buffer $x [$pin_box yMin]]
}

# Among the taps that arrive no later than wanted, the closest in time
# wins, with each um of branch wire counted as 0.2 ps.
proc pick_tap {x y wanted} {
  global taps tap_arrival unit
  set best [lindex $taps 0 1]
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap name output
    set arrival [dict get $tap_arrival $name]
    if {$arrival > $wanted} continue
    set driver [[$output getInst] getBBox]
    set distance [expr {(abs([$driver xMin] - $x) + abs([$driver yMin] - $y)) / double($unit)}]
    set cost [expr {$wanted - $arrival + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $output
      set best_cost $cost
    }
  }
  return $best
}

# First choice from an estimated branch delay. The tap's distance changes
# the branch wire, so each macro that lands outside 45 to 70 ps of advance
# then moves its wanted arrival by its miss and takes another tap.
set wanted {}
dict for {macro branch} $macro_branch {
  lassign $branch buffer x y
  dict set wanted $macro [expr {$register_mean - $target_advance - $branch_delay}]
  [$buffer findITerm A] connect [[pick_tap $x $y [dict get $wanted $macro]] getNet]
}
global_connect
proc settle_macro_taps {label} {
  global macro_branch wanted target_advance register_mean
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set register_mean [register_mean]
    set moved {}
    dict for {macro branch} $macro_branch {
      lassign $branch buffer x y
      set advance [expr {$register_mean - [fast_arrival [get_pins $macro/clk]]}]
      if {$advance >= 45.0 && $advance <= 70.0} continue
      lappend moved [format "%s %.1f ps" $macro $advance]
      dict set wanted $macro [expr {[dict get $wanted $macro] - ($target_advance - $advance)}]
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[pick_tap $x $y [dict get $wanted $macro]] getNet]
    }
    puts "macro taps $label, round $round: [llength $moved] outside 45 to 70 ps of advance, moved: $moved"
    if {![llength $moved]} break
  }
}
settle_macro_taps "before legalization"

# Test clock mux
# In shift the core_clk pin clocks the fabric flops through the test input
# of the fabric clock mux. The tree builder hung that input on a leaf of the
# register tree behind a chain of delay buffers, so in shift the fabric
# flops were clocked about 430 ps after the core flops (runs/010). The
# input is moved to the tap whose arrival, with the mux and the fabric tree
# below it, meets the core registers' mean, and the delay chain is removed.
set mux_cell [get_cells *fab_clock_mux.u_mux]
if {[llength $mux_cell] != 1} {
  error "expected one test clock mux, found [llength $mux_cell]"
}
set test_pin ""
set functional_pin ""
foreach pin [get_pins -of_objects $mux_cell] {
  if {[get_property $pin direction] ne "input"} continue
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $found fab_clk]} {
    set functional_pin $pin
  } elseif {[dict exists $found core_clk]} {
    set test_pin $pin
  }
}
if {$test_pin eq "" || $functional_pin eq ""} {
  error "the test clock mux has no core_clk or no fab_clk input"
}

proc fab_depth {functional_pin} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] fab_clk] {
    if {[dict exists $corners fast]} {
      set sum [expr {$sum + [sta::time_sta_ui [dict get $corners fast]]}]
      incr count
    }
  }
  set mux_input [::clock_arrival::at_vertex [lindex [$functional_pin vertices] 0] rise]
  return [expr {$sum / $count - [sta::time_sta_ui [dict get $mux_input fab_clk fast]]}]
}

proc test_arrival {test_pin} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$test_pin vertices] 0] rise]
  if {![dict exists $found core_clk fast]} {
    error "no core_clk arrival at the test clock mux input ([dict keys $found])"
  }
  return [sta::time_sta_ui [dict get $found core_clk fast]]
}

set test_iterm [sta::sta_to_db_pin $test_pin]
set mux_inst [$test_iterm getInst]
lassign [$mux_inst getLocation] mux_x mux_y
set old_net [$test_iterm getNet]
set depth [fab_depth $functional_pin]
set wanted_test [expr {[register_mean] - $depth}]
$test_iterm disconnect

# The delay chain that fed the test input, up to a net with other loads
set net $old_net
set removed 0
while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} break
  set next [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
  set net $next
}
puts "test clock mux: removed $removed buffers of the old branch"
set taps [lmap tap $taps {expr {[$block findInst [lindex $tap 0]] ne "NULL" ? $tap : [continue]}}]
$test_iterm connect [[pick_tap $mux_x $mux_y $wanted_test] getNet]

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set offset [expr {[test_arrival $test_pin] + [fab_depth $functional_pin] - [register_mean]}]
  puts [format "test clock mux: fabric flops %.1f ps from the core mean in shift (fast)" $offset]
  if {abs($offset) <= 15.0} break
  set wanted_test [expr {$wanted_test - $offset}]
  $test_iterm disconnect
  $test_iterm connect [[pick_tap $mux_x $mux_y $wanted_test] getNet]
}

set_placement_padding -global -left 0 -right 0
detailed_placement

# Legalization moves the buffers placed above (moved leaves, gate delays,
# macro buffers) and with them the arrivals that the taps were chosen
# from; with the long-leaf rule on, slice 3's tag macro fell from inside
# the window to 39.5 ps of advance here (runs/019). The taps are chosen
# again from the legal placement; changing a tap moves no cell.
estimate_parasitics -placement
set register_mean [register_mean]
foreach tap $taps {
  lassign $tap name output
  dict set tap_arrival $name [fast_arrival [get_pins $name/Y]]
}
settle_macro_taps "after legalization"
estimate_parasitics -placement

set report_file $build_dir/4_cts_clock.rpt
report_clock_latency -include_internal_latency > $report_file
report_clock_skew -setup -scenes slow >> $report_file
report_clock_skew -hold -scenes fast >> $report_file

# Macro clock advance
# The macros must be clocked at least 40 ps ahead of the registers' mean
# at the fast corner.
set min_advance 40.0
set register_mean [register_mean]
set channel [open $report_file a]
puts $channel [format "core_clk registers at the fast corner: mean latency %.1f ps" $register_mean]
puts [format "core_clk registers at the fast corner: mean latency %.1f ps" $register_mean]
set late_macros {}
dict for {macro branch} $macro_branch {
  set latency [fast_arrival [get_pins $macro/clk]]
  set advance [expr {$register_mean - $latency}]
  puts $channel [format "macro %s latency %.1f ps, advance %.1f ps" $macro $latency $advance]
  puts [format "macro %s latency %.1f ps, advance %.1f ps (fast)" $macro $latency $advance]
  if {$advance < $min_advance} {
    lappend late_macros $macro
  }
}
print_gate_spread "at the end of the tree stage" [gate_offsets]
close $channel
if {[dict size $macro_branch] != 9} {
  error "found [dict size $macro_branch] macros, expected 9"
}
if {[llength $late_macros]} {
  error "macros clocked less than $min_advance ps ahead of the registers: $late_macros"
}
write_db $build_dir/4_1_tree.odb
