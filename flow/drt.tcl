# atc detailed route
source [file dirname [info script]]/setup.tcl

# The router's result depends on its thread count, so it is pinned.
set_thread_count 8

read_db $build_dir/5_1_grt.odb

# Fill every row ahead of the router, because decap added after routing can
# break spacing to its wires. Decap goes first, so the rails get what room
# is left.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}

detailed_route -bottom_routing_layer M1 -top_routing_layer $signal_layer_max \
  -output_drc $build_dir/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build_dir/5_2_route.odb
