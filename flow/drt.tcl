# atc detailed route
source [file dirname [info script]]/setup.tcl

# The router's result depends on its thread count, so it is pinned.
set_thread_count 12

read_db $build_dir/5_1_grt.odb

# Fill every row ahead of the router, because decap added after routing can
# break spacing to its wires. Each threshold flavour has an implant of its
# own, so every flavour's fill is offered, decap first.
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}

# On 12 threads the initial iteration takes about an hour and leaves some
# 32,000 markers, and the first repair iteration takes longer, so a full
# route needs several hours here.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# The router writes its database after every iteration (drt_iterN.odb), so a
# run that has to be stopped still leaves its latest routed state.
file delete -force $build_dir/5_2_route_iters
file mkdir $build_dir/5_2_route_iters
detailed_route_debug -snapshot_dir $build_dir/5_2_route_iters
set_debug_level DRT snapshot 1
detailed_route -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/5_2_route.odb
