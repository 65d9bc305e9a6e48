# Floorplan and scan targets of atc, checked on the stitched placement
source flow/setup.tcl
source scripts/targets_lib.tcl

set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build_dir/3_stitch.odb"}]
if {![file exists $database]} {
  puts "FAIL check_floorplan: no database $database"
  exit 1
}
read_db $database
read_pending floorplan

# The tree, hold buffers and repair after routing add area to the placed
# design, so it must already be at or below 53%.
judge utilization "at most 53.0%" {utilization 0.0 53.0}
judge outline "1.5:1 to 1.7:1" {outline}
judge macros "facing slices" {macro_row}

# Keep-outs only over the mouths of the macro channels
proc keepout_problems {} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set macro_top [um [[[lindex $macros 0 1] getBBox] yMax]]
  set problems {}
  set blockages [$block getBlockages]
  foreach blockage $blockages {
    set box [$blockage getBBox]
    set mouth 0
    for {set index 1} {$index + 1 < [llength $macros]} {incr index 2} {
      set tag [[lindex $macros $index 1] getBBox]
      set translation [[lindex $macros [expr {$index + 1}] 1] getBBox]
      if {[$box xMin] >= [$tag xMax] && [$box xMax] <= [$translation xMin] &&
          [um [$box yMax]] > $macro_top - 20.0 && [um [$box yMin]] < $macro_top + 10.0} {
        set mouth 1
      }
    }
    if {!$mouth} {
      lappend problems [format "placement blockage at (%.1f %.1f) is not over a channel mouth" \
        [um [$box xMin]] [um [$box yMin]]]
    }
  }
  return [list "[llength $blockages] placement blockages" "only over the slice channel mouths" $problems]
}
judge keepouts "only over the slice channel mouths" {keepout_problems}

judge pins "specification order" [list pin_sides $pin_layer_north $pin_layer_west]

# Routing layers
# Signals stop at M7 in the flow's settings, and M8 and M9 carry supply
# straps only.
proc layer_problems {} {
  set problems {}
  if {$::signal_layer_max ne "M7"} {
    lappend problems "signals may route up to $::signal_layer_max, expected M7"
  }
  lappend problems {*}[strap_problems 1]
  return [list "signals up to $::signal_layer_max" "signals M1 to M7, straps on M8 and M9" $problems]
}
judge layers "signals M1 to M7, straps on M8 and M9" {layer_problems}

# Scan chains, once stitched
# A database from before stitching has no chains and fails all three.
set chains {}
judge scan_chains "8 chains" {
  set chains [trace_chains]
  chain_count $chains 8
}
judge scan_balance "longest within 2% of the mean" {chain_balance $chains 2.0}
judge scan_hops "under 1% of hops over 20 um" {chain_hops $chains 20.0 1.0}

finish_targets check_floorplan
