# setup at the slow corner once the cells are placed and buffered
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set handle [open $report w]
puts $handle [format "slow corner, setup: worst slack %.3f ns, total negative slack %.2f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $handle [format "fast corner, hold: worst slack %.3f ns, total negative slack %.2f ns" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $handle
report_checks -corner slow -path_delay max -format end -group_path_count 5 >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
report_checks -corner slow -path_delay max -slack_max 0 -format end -group_path_count 10000 \
  -endpoint_path_count 1 >> $report
puts [exec head -2 $report]
