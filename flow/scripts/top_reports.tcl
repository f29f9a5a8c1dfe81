# Timing summary of a stage at each corner, with the worst paths in a report
# file. Lines that start with Slack are what the make file shows.
proc top_report_timing {report} {
  set file [open $report w]
  close $file
  foreach corner {slow fast} {
    set setup [worst_slack -corner $corner -max]
    set hold [worst_slack -corner $corner -min]
    set tns [total_negative_slack -corner $corner -max]
    set hold_tns [total_negative_slack -corner $corner -min]
    puts [format "Slack %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" \
      $corner $setup $tns $hold $hold_tns]
    report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
      -digits 1 >> $report
    report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
      -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
