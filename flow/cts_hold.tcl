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
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement

# scan_en is released, so that the shift paths from each flop to the next
# one's SI get their hold repair too. test_mode stays low, so the fabric
# clock mux keeps its functional input.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -allow_setup_violations
set_case_analysis 0 [get_ports scan_en]

detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
write_db $build_dir/4_cts.odb

estimate_parasitics -placement
report_stage $build_dir/4_cts_timing.rpt
