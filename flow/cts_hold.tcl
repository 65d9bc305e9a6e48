# atc hold repair on the built clock tree
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count

read_db $build_dir/4_3_setup.odb
source $platform_dir/liberty_suppressions.tcl
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use $place_dont_use

# scan_en is released, so that the shift paths from each flop to the next
# one's SI are timed for hold too. test_mode stays low, so the fabric clock
# mux keeps its functional input.
unset_case_analysis [get_ports scan_en]
# The scan inputs get the tester's minimum input delay of shift mode
# (constraints/atc_scan.sdc), which the functional constraints leave out:
# without it the first flop of chain 0 missed hold by 28.8 ps at SS in
# shift mode on the routed design (runs/012).
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]

# Delay buffers at the failing endpoints
# repair_timing -hold recomputes the worst slack after every buffer, which
# took minutes an endpoint here, and had not finished its first of some
# 4,900 endpoints' pass after 30 minutes. Instead each round inserts
# buffers right in front of every endpoint short of the margin at the fast
# corner, one for each 12 ps missing and at most four, and then times the
# whole design once. A D pin takes buffers only where its setup slack pays
# for them at the slow corner, where a BUFx2 takes about 30 ps.
set hold_margin 15.0
set buffer_delay 12.0
set slow_buffer_delay 30.0
set buffer_cell BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set inserted 0
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  set round_count 0
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    if {[get_property $pin direction] ne "input"} continue
    set count [expr {min(4, int(ceil(($hold_margin - $slack) / $buffer_delay)))}]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      set setup_slack [get_property $pin slack_max]
      set count [expr {min($count, int(($setup_slack - 20.0) / $slow_buffer_delay))}]
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      incr inserted
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name hold_$inserted -net_name hold_net_$inserted
      incr round_count
    }
  }
  puts "hold round $round: [llength $endpoints] endpoints under $hold_margin ps, $round_count buffers"
  if {$round_count == 0} break
}
set_case_analysis 0 [get_ports scan_en]

detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
write_db $build_dir/4_cts.odb

estimate_parasitics -placement
report_stage $build_dir/4_cts_timing.rpt
