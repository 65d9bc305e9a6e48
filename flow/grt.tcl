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
# limit at SS, none at FF, after a repair without margin here. A margin of
# 15% then served until runs/020, whose routed design had 15 pins of one
# 96-load net at 328.1 ps at FF, against the 320 ps limit, where global
# route had read 262.2 ps. Pin by pin on that run, the global route
# estimate at the end of this stage against the routed extraction, both
# at FF, the routed slew was larger by a factor of at most 1.28 where the
# estimate read 240 to 272 ps, 1.30 at 218 to 240 ps and 1.37 at 200 to
# 218 ps (larger factors, up to 1.57, only on pins estimated under 200 ps,
# none of which routed over 295 ps). A margin of 32% (repair above
# 217.6 ps) therefore leaves about 300 ps routed at most. On that run's
# database at the start of this stage it buffered 71 nets and left the
# worst setup slack where it was (-85.2 ps), while 36% buffered 123 nets
# and 40% 195, both across the critical install answer paths (-106.8 and
# -120.4 ps).
estimate_parasitics -global_routing
repair_design -slew_margin 32 -cap_margin 10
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

# Hold buffers on the short branch
# An endpoint whose own setup slack cannot pay for its buffers is mended on
# its shortest path instead: the path's pins are walked back from the
# endpoint, and the buffers go in front of the first cell input whose setup
# slack at SS, less 10 ps, pays for them all. At global route in this
# flow's first trial these were the tracker's c1_page registers, fed from
# the ats_cpl_page ports (minimum input delay 0 ps) through an AO21 whose
# other input carries their long path: the D pin had 1 ps of setup slack,
# the AO21's input from the port 226 ps. Planned and inserted as in
# hold_buffer_round; returns the endpoints found short and the buffers.
proc hold_branch_round {hold_margin prefix setup_reserve} {
  set buffer_delay 12.0
  set slow_buffer_delay 30.0
  set buffer_cell BUFx2_ASAP7_75t_R
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  if {![info exists ::hold_buffer_count($prefix)]} {
    set ::hold_buffer_count($prefix) 0
  }
  # Each path's pins are read before any slack query: a query can retime
  # the design, which frees the path objects (a crash in the first trial).
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_property $point pin]
    }
    lappend paths [list [get_property $path endpoint] [get_property $path slack] $pins]
  }
  set plan {}
  set short 0
  foreach item $paths {
    lassign $item endpoint slack pins
    set count [expr {min(4, int(ceil(($hold_margin - $slack) / $buffer_delay)))}]
    if {$count <= 0} continue
    incr short
    set chosen ""
    # Neither the endpoint nor the startpoint (a port, or a register's
    # clock pin) takes buffers.
    foreach pin [lrange [lreverse $pins] 1 end-1] {
      if {[get_property $pin direction] ne "input"} continue
      if {[get_property $pin slack_max] - $setup_reserve >= $count * $slow_buffer_delay} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "hold %s: %s short by %.1f ps, no pin on its path pays for %d buffers" \
        $prefix [get_property $endpoint full_name] [expr {$hold_margin - $slack}] $count]
      continue
    }
    if {[dict exists $plan $chosen]} {
      dict set plan $chosen [expr {max($count, [dict get $plan $chosen])}]
    } else {
      dict set plan $chosen $count
    }
    puts [format "hold %s: %s short by %.1f ps, %d buffers at %s" $prefix [get_property $endpoint full_name] \
      [expr {$hold_margin - $slack}] $count [get_property $chosen full_name]]
  }
  estimate_parasitics -placement
  set inserted 0
  dict for {pin count} $plan {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set number [incr ::hold_buffer_count($prefix)]
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
      incr inserted
    }
  }
  return [list $short $inserted]
}

# Shift clocking
# In shift and TAP access test_mode is high and the test clock mux puts the
# fabric flops on core_clk, so a crossing from a core register into the
# fabric becomes a path of one clock. The functional constraints hold
# test_mode low and cut the mux's test input, which leaves these paths
# untimed for hold: the sign-off run of runs/014 failed hold in shift mode
# at one of them (u_reg_bridge.acknowledge to its synchronizer's first
# stage, -11.4 ps at FF), and no flow round had seen it. With the case
# value on test_mode and the cut both released, both clocks reach the
# fabric flops, so a round judges func and shift clocking together. Setup
# is not repaired in this state: there core_clk would also time the
# fabric's own paths at 888.9 ps.
proc shift_clocking {on} {
  set mux [get_cells *fab_clock_mux.u_mux]
  set test_mode [get_pins *test_mode*/QN]
  if {[llength $mux] != 1 || [llength $test_mode] == 0} {
    error "shift_clocking: [llength $mux] test clock muxes, [llength $test_mode] test_mode outputs"
  }
  if {$on} {
    unset_case_analysis $test_mode
    unset_disable_timing -from B1 -to Y $mux
  } else {
    set_case_analysis 1 $test_mode
    set_disable_timing -from B1 -to Y $mux
  }
}

# Endpoint rounds, then short-branch rounds, each routed incrementally.
# With SHIFT set, the rounds run under shift_clocking.
proc grt_hold_rounds {label hold_margin {shift 0}} {
  if {$shift} {
    shift_clocking 1
  }
  unset_case_analysis [get_ports scan_en]
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    lassign [hold_buffer_round $hold_margin grt_hold 10.0 {estimate_parasitics -placement}] endpoint_count round_count
    detailed_placement
    global_route -end_incremental
    puts "grt hold $label, endpoint round $round: $endpoint_count endpoints under $hold_margin ps, $round_count buffers"
    if {$round_count == 0} break
  }
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    lassign [hold_branch_round $hold_margin grt_hold 10.0] short_count round_count
    detailed_placement
    global_route -end_incremental
    puts "grt hold $label, branch round $round: $short_count endpoints short, $round_count buffers"
    if {$round_count == 0} break
  }
  set_case_analysis 0 [get_ports scan_en]
  if {$shift} {
    shift_clocking 0
  }
  estimate_parasitics -global_routing
}
grt_hold_rounds "before setup repair" $hold_margin
grt_hold_rounds "before setup repair, shift clocking" $hold_margin 1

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

# Hold once more on the repaired design: the setup repair raises setup
# slack where hold buffers could not be paid for, and its sizing changes
# hold too.
grt_hold_rounds "after setup repair" $hold_margin
grt_hold_rounds "after setup repair, shift clocking" $hold_margin 1

# Electrical repair once more, on the repaired design
# repair_timing keeps slew under the limit itself, not under the margin:
# at the end of this stage in runs/020, 10 pins read over 272 ps at FF,
# above that run's margin. The same margin is therefore applied again
# after the last edits of the stage.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 32 -cap_margin 10
detailed_placement
global_route -end_incremental

if {[catch {check_placement -verbose} message]} {
  error "illegal placement: $message"
}
write_db $build_dir/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
report_stage $build_dir/5_1_grt_timing.rpt
