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
