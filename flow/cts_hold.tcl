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

# Delay buffers at the failing endpoints (hold_buffer_round in
# flow/timing.tcl), on placement parasitics with a 15 ps margin
set hold_margin 15.0
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -placement
  lassign [hold_buffer_round $hold_margin hold] endpoint_count round_count
  puts "hold round $round: $endpoint_count endpoints under $hold_margin ps, $round_count buffers"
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
