# atc setup repair on the built clock tree
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count

# Setup is repaired with the slow corner alone. With both corners loaded
# every timing update took twice as long, and the first pass of repair
# did not finish in 15 minutes.
read_db $build_dir/4_2_restitch.odb
source $platform_dir/liberty_suppressions.tcl
read_views slow
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer M5
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max \
  -clock $clock_layer_min-$signal_layer_max
estimate_parasitics -placement

repair_timing -setup -setup_margin 10 -repair_tns 20
detailed_placement
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
write_db $build_dir/4_3_setup.odb
