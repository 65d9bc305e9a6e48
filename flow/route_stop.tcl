# atc route stopped before convergence
#
# The route stage writes the router's database after every iteration. When
# the router has to be stopped, this stage takes the database of iteration
# ROUTE_STOP_ITER as the routed database, so that the final views, the GDS
# and sign-off can run on it. Its remaining markers stay in the route log and
# are counted again by sign-off's routing and drc checks.
source [file dirname [info script]]/setup.tcl

if {![info exists ::env(ROUTE_STOP_ITER)] || ![string is integer -strict $::env(ROUTE_STOP_ITER)]} {
  error "ROUTE_STOP_ITER must name the router iteration to keep"
}
set iter $::env(ROUTE_STOP_ITER)
set snapshot $build_dir/5_2_route_iters/drt_iter$iter.odb
if {![file exists $snapshot]} {
  error "no database of router iteration $iter: $snapshot"
}

# The marker count of each finished iteration, from the route log or, since
# the log is written in blocks and a stopped router leaves its last block
# unwritten, from a copy of the router's console given as ROUTE_LOG.
set route_log $build_dir/5_2_route.log
if {[info exists ::env(ROUTE_LOG)] && $::env(ROUTE_LOG) ne ""} {
  set route_log $::env(ROUTE_LOG)
}
set counts {}
set log [open $route_log]
foreach line [split [read $log] "\n"] {
  if {[regexp {DRT-0199\]\s+Number of violations = (\d+)} $line -> n]} {
    lappend counts $n
  }
}
close $log
if {[llength $counts] <= $iter} {
  error "$route_log has [llength $counts] iteration counts, none for iteration $iter"
}

read_db $snapshot

# Every signal net with two or more pins must have wires.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted > 0} {
  error "$unrouted signal nets have no wires in the database of iteration $iter"
}

write_db $build_dir/5_2_route.odb
set out [open $build_dir/5_2_route.stopped w]
puts $out "route stopped after router iteration $iter of the route stage"
puts $out "markers after each iteration, from $route_log: [join $counts {, }]"
puts $out "markers in the kept database: [lindex $counts $iter]"
close $out
puts "route-stop: iteration $iter kept, [lindex $counts $iter] markers"
