# atc global route
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $thread_count

read_db $build_dir/4_cts.odb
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

# Layer capacity
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 100 \
  -congestion_report_file $build_dir/5_1_congestion.rpt
write_db $build_dir/5_1_grt_first.odb

# Electrical repair on global route parasitics
# Both corners are loaded, so repair_design judges slew and capacitance at
# SS and FF alike. The routed design of runs/013 had 7 pins over the slew
# limit at SS, none at FF, after a repair without margin here; the margin
# of 15% leaves room for the route's wire.
estimate_parasitics -global_routing
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $build_dir/5_1_grt_before_repair.rpt

# Hold on global route parasitics
# The hold stage's 15 ps margin on placement parasitics left -17.1 ps at
# global route, and -34.5 ps on extracted parasitics before the ECO stage
# (runs/013). Endpoint by endpoint on that database (18,180 endpoints under
# 40 ps at FF in both), extraction read hold worse than global route by a
# median of 1.9 ps, 5.7 ps at the 95th percentile and 12.0 ps at the 99th;
# of the 37 endpoints that failed on extracted parasitics, 2 had more than
# 10 ps at global route. A round here, at FF and SS with the functional
# constraints and scan_en released as in the hold stage, therefore gives
# each endpoint a margin of 15 ps on global route parasitics: 355 endpoints
# on that database, where a margin of 20 ps took 6,891 (the hold stage
# leaves most endpoints between 15 and 20 ps) and 6,726 buffers.
# A D pin keeps 10 ps of setup slack at SS (20 ps in the hold stage), since
# setup repair follows here and the route lost almost no setup in runs/013.
# The buffers are planned on global route parasitics and inserted on
# placement parasitics: with global route parasitics active, every
# insert_buffer rerouted the design's dirty nets (FastRoute rebuilt its
# grid each time), and the first round had not ended after 11 minutes on
# the database of runs/013. The new nets are then routed by one incremental
# global route a round.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_in*]
set hold_margin 15.0
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  lassign [hold_buffer_round $hold_margin grt_hold 10.0 {estimate_parasitics -placement}] endpoint_count round_count
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "grt hold round $round: $endpoint_count endpoints under $hold_margin ps, $round_count buffers"
  if {$round_count == 0} break
}
set_case_analysis 0 [get_ports scan_en]

# Setup on global route parasitics
# Setup read +1.2 ps on placement parasitics after the hold stage, -31.6 ps
# at global route and -31.2 ps on extracted parasitics before the ECO
# stage (runs/013): the loss is between placement and global route, and
# the route itself lost almost nothing. repair_timing therefore works here
# with a margin of 10 ps. It reroutes its changed nets incrementally after
# each move, about 1.5 moves a second on this design with one corner
# loaded; a trial with -repair_tns 0 on the database of runs/013 worked
# the worst endpoint alone (an ICG enable) for over 900 moves. The moves
# are therefore bounded in number.
set setup_started [clock seconds]
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 600 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_timing.rpt
puts "grt setup repair: [expr {[clock seconds] - $setup_started}] s"

if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
write_db $build_dir/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
report_stage $build_dir/5_1_grt_timing.rpt
