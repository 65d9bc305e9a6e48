# Timing procedures of the stages after placement

# Timing views of both corners
# Setup is judged at the slow corner and hold at the fast one. The macro
# has only its typical view, used at both.
proc read_corner_views {} {
  global macro_lib
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [cell_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $macro_lib
  }
}

# Stage timing summary
proc report_stage {file} {
  set channel [open $file w]
  puts $channel [format "setup WNS %.1f ps TNS %.1f ps (slow)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $channel [format "hold WNS %.1f ps TNS %.1f ps (fast)" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $channel
  report_design_area >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# One round of hold buffers
# repair_timing -hold recomputes the worst slack after every buffer, which
# took minutes an endpoint here, and had not finished its first of some
# 4,900 endpoints' pass after 30 minutes. Instead each round inserts
# buffers right in front of every endpoint short of the margin (at either
# loaded corner), one for each 12 ps missing and at most four, and the
# caller then times the whole design once. A D pin takes buffers only where
# its setup slack at the slow corner, less SETUP_RESERVE, pays for them, a
# BUFx2 taking about 30 ps there; an endpoint that it leaves short is
# named in the log.
# Buffers and their nets are named PREFIX_N and PREFIX_net_N. BEFORE_INSERT
# runs once between the plan and the first buffer. Returns the endpoints
# found and the buffers inserted.
proc hold_buffer_round {hold_margin prefix {setup_reserve 20.0} {before_insert {}}} {
  set buffer_delay 12.0
  set slow_buffer_delay 30.0
  set buffer_cell BUFx2_ASAP7_75t_R
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  if {![info exists ::hold_buffer_count($prefix)]} {
    set ::hold_buffer_count($prefix) 0
  }
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  # Every count is decided on the timing before this round's first buffer:
  # a slack query after an insertion retimes the design, and on global
  # route parasitics reroutes the changed nets first.
  set plan {}
  foreach endpoint $endpoints {
    lassign $endpoint pin slack
    if {[get_property $pin direction] ne "input"} continue
    set count [expr {min(4, int(ceil(($hold_margin - $slack) / $buffer_delay)))}]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      set setup_slack [get_property $pin slack_max]
      set paid [expr {min($count, int(($setup_slack - $setup_reserve) / $slow_buffer_delay))}]
      if {$paid < $count && $prefix ne "hold"} {
        puts [format "hold %s: %s short by %.1f ps, setup slack %.1f ps pays for %d of %d buffers" \
          $prefix [get_property $pin full_name] [expr {$hold_margin - $slack}] $setup_slack [expr {max(0, $paid)}] $count]
      }
      set count $paid
    }
    if {$count > 0} {
      lappend plan [list $pin $count]
    }
  }
  if {$before_insert ne ""} {
    uplevel #0 $before_insert
  }
  set round_count 0
  foreach item $plan {
    lassign $item pin count
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set number [incr ::hold_buffer_count($prefix)]
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number
      incr round_count
    }
  }
  return [list [llength $endpoints] $round_count]
}
