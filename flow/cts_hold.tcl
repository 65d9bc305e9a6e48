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

# Scan inputs first: one hold cell sized to the shortfall
# In runs/014 this stage mended 4,122 endpoints with 9,177 BUFx2, 3,474 of
# them scan inputs at about 2.3 buffers each, and the routed design ended
# at 53.7% utilization against the 53% of the specification's floorplan.
# A scan input's only setup check is the 5 ns shift cycle, so it can take
# a slow cell: the kit's hold buffers HB1xp67 to HB4xp67 give 16 to 39 ps
# at FF (20 ps input slew, 0.72 fF, less the 5% early derate) in 0.058 to
# 0.102 um2, where a BUFx2 gives 19 ps in 0.073 um2. Each scan input short
# of the margin takes the smallest of them that covers the shortfall with
# the delays below (about 10% under the table), or HB4xp67s for a larger
# one; the BUFx2 rounds after it mend what is left, and every D pin.
proc scan_hold_round {hold_margin} {
  set cells {HB1xp67_ASAP7_75t_R 15.0 HB2xp67_ASAP7_75t_R 22.0 HB3xp67_ASAP7_75t_R 28.0 HB4xp67_ASAP7_75t_R 35.0}
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set plan {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] ne "SI"} continue
    lappend plan [list $pin [expr {$hold_margin - [get_property $path slack]}]]
  }
  set inserted 0
  foreach item $plan {
    lassign $item pin shortfall
    set chosen {}
    foreach {cell delay} $cells {
      if {$delay >= $shortfall} {
        set chosen [list $cell]
        break
      }
    }
    if {$chosen eq {}} {
      set chosen [lrepeat [expr {min(3, int(ceil($shortfall / 35.0)))}] HB4xp67_ASAP7_75t_R]
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    foreach cell $chosen {
      set number [incr ::hold_buffer_count(hold)]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name hold_$number -net_name hold_net_$number
      incr inserted
    }
  }
  return [list [llength $plan] $inserted]
}

# Delay buffers at the failing endpoints (hold_buffer_round in
# flow/timing.tcl), on placement parasitics with a 15 ps margin
set hold_margin 15.0
set ::hold_buffer_count(hold) 0
estimate_parasitics -placement
lassign [scan_hold_round $hold_margin] endpoint_count round_count
puts "hold scan round: $endpoint_count scan inputs under $hold_margin ps, $round_count hold cells"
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
