# Scan chain reordering on the clock tree's leaf groups
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_chains.tcl
set_thread_count $thread_count
set start_time [clock seconds]

read_db $build_dir/4_1_tree.odb
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set chains [check_chains]
set before [list "Before reordering" {*}[chain_table $chains]]

# Leaf groups
# Each chain keeps its flops, so its region and length stay as stitched.
# The flops of a domain run are grouped by clock net, and a group is split
# where its members lie more than 4 um apart, because a leaf cluster can
# reach across the strip and the hops back would cost more than sharing
# the leaf saves. The clusters are visited in columns of 6 um, and each is
# walked nearest first, from whichever end leaves the shorter hop to the
# next cluster. Those sizes gave about two thirds of the hops on one leaf
# for a third more wire on the first tree.
set cluster_gap [expr {4 * $unit}]
set column_width [expr {6 * $unit}]
set index 0
foreach elements $chains {
  set pin [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set current [list [$pin xCenter] [$pin yCenter]]
  set order {}
  foreach run [domain_runs [chain_flops $elements]] {
    set groups {}
    foreach flop $run {
      dict lappend groups [[$flop findITerm CLK] getNet] $flop
    }
    set items {}
    dict for {net group} $groups {
      foreach cluster [clusters $group $cluster_gap] {
        lappend items [list $cluster {*}[centroid $cluster]]
      }
    }
    set sequence [serpentine $items $column_width $current]

    set count [llength $sequence]
    for {set position 0} {$position < $count} {incr position} {
      set cluster [lindex $sequence $position]
      set path [nearest_path $cluster $current]
      if {$position + 1 < $count} {
        set next [centroid [lindex $sequence [expr {$position + 1}]]]
        set reverse [lreverse [nearest_path $cluster $next]]
        if {[path_length $current $reverse $next] < [path_length $current $path $next]} {
          set path $reverse
        }
      }
      lappend order {*}$path
      set current [[lindex $path end] getLocation]
    }
  }
  set order [guard_sync_stages $order]

  # Rewire, keeping the chain's latches and scan_out buffer
  set latches {}
  foreach inst $elements {
    if {[lockup_latch $inst]} {
      lappend latches $inst
    }
  }
  lassign [wire_chain $index $order $latches] used net last
  foreach latch [lrange $latches [llength $used] end] {
    set latch_net [output_net $latch]
    odb::dbInst_destroy $latch
    if {$latch_net ne "NULL" && [llength [$latch_net getITerms]] == 0} {
      odb::dbNet_destroy $latch_net
    }
  }
  wire_scan_out $index $net $last $buffer_cell
  incr index
}

# Legal placement of the moved latches and buffers
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}

set chains [check_chains]
write_chain_report $build_dir/scan_chains.txt $chains "Scan chains after reordering on the clock tree" $before
write_db $build_dir/4_2_restitch.odb
write_verilog -remove_cells [list $tap_master] $build_dir/4_2_restitch.v
puts "restitch took [expr {[clock seconds] - $start_time}] s"
