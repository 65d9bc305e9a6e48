# Targets of atc that signoff does not measure, checked on the routed database
source flow/setup.tcl
source scripts/targets_lib.tcl

set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build_dir/6_final.odb"}]
if {![file exists $database]} {
  puts "FAIL check_targets: no database $database"
  exit 1
}
read_db $database
read_pending target
set block [ord::get_db_block]

# The figures below are final only after routing, so a database without
# signal wires fails as a whole, though every target is still reported.
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  puts "FAIL check_targets: $database has no routed signal net"
  incr target_failures
}

# Outline and pins
# The routed design must be at 53% to the nearest point, since the outline
# is frozen from the routed area of the first full pass.
judge utilization "52.5% to 53.5%" {utilization 52.5 53.5}
judge outline "1.5:1 to 1.7:1" {outline}
judge macros "facing slices" {macro_row}
judge pins "specification order" [list pin_sides $pin_layer_north $pin_layer_west]

# Supply layers
# Signal wiring above M7 is judged by signoff's routing check, so only the
# straps on M8 and M9 are looked at here.
proc power_layers {} {
  set supplies {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies [$net getName]
    }
  }
  return [list "supplies [join [lsort $supplies] {, }]" "straps of every supply on M8 and M9" \
    [strap_problems 0]]
}
judge power_layers "straps of every supply on M8 and M9" {power_layers}

# Cells by threshold and hold buffers
# Cells are the standard cells with logic: fill, decap and taps are left
# out, tie cells are counted. Hold buffers are the cells that the flow's
# hold rounds insert: hold_N in the hold stage, grt_hold_N at global route
# and eco_hold_N in the ECO stage (repair_timing -hold would name them
# holdN). Until runs/015 the count took only the hold stage's, which left out
# the global-route stage's 653 buffers of runs/014.
set cell_count 0
set slvt_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set area [master_area $master]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[regexp {^(grt_|eco_)?hold_?[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

judge slvt "at most 35% of cells" {
  set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
  set problems {}
  if {$slvt_pct > 35.0} {
    lappend problems [format "%.2f%% of the cells are SLVT" $slvt_pct]
  }
  list [format "%.2f%%, %d of %d cells" $slvt_pct $slvt_count $cell_count] "at most 35% of cells" $problems
}
judge hold_buffers "under 10% of cell area" {
  set hold_pct [expr {100.0 * $hold_area / $cell_area}]
  set problems {}
  if {$hold_pct >= 10.0} {
    lappend problems [format "hold buffers take %.2f%% of the cell area" $hold_pct]
  }
  list [format "%.2f%%, %d buffers, %.1f of %.1f um2" $hold_pct $hold_count $hold_area $cell_area] \
    "under 10% of cell area" $problems
}

# Scan chains
set chains {}
judge scan_chains "8 chains" {
  set chains [trace_chains]
  chain_count $chains 8
}
judge scan_balance "longest within 2% of the mean" {chain_balance $chains 2.0}
judge scan_hops "under 1% of hops over 20 um" {chain_hops $chains 20.0 1.0}

finish_targets check_targets
