# Port budgets count from the mean clock arrival at the registers, which the tree has just
# fixed, so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# memory clock pins no later than the registers behind their outputs
if { [env_var_equals MEMORY_CLOCK_EARLY 1] } {
  source [file dirname [info script]]/memory_clock.tcl
}

# enables of clock gates moved far from their drivers
if { [env_var_equals CLOCK_GATE_ENABLE_BUFFERS 1] } {
  source [file dirname [info script]]/clock_gate_enables.tcl
}

repair_timing_helper
detailed_placement
check_placement -verbose

# setup at the slow corner and hold at the fast one, after the repair
set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set handle [open $report w]
puts $handle [format "slow corner, setup: worst slack %.3f ns, total negative slack %.2f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $handle [format "fast corner, hold: worst slack %.3f ns, total negative slack %.2f ns" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $handle
report_clock_skew >> $report
report_checks -corner slow -path_delay max -format end -group_path_count 5 >> $report
report_checks -corner fast -path_delay min -format end -group_path_count 5 >> $report
report_checks -corner slow -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $report
puts [exec head -2 $report]
