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

# the plan's tight paths: packing loop, RS feedback, memory reads and the ports
foreach { title from to } [list \
  "packing loop, bit pointer" [get_cells *.u_mapper.pointer*] [get_cells *.u_mapper.*] \
  "packing loop, remaining bits" [get_cells *.u_mapper.remaining*] [get_cells *.u_mapper.remaining*] \
  "RS feedback" [get_cells *.u_rs.stage*] [get_cells *.u_rs.stage*] \
  "memory reads" [get_cells *.u_sram] [all_registers] \
  "input ports" [all_inputs -no_clocks] [all_registers] \
  "output ports" [all_registers] [all_outputs]] {
  set handle [open $report a]
  puts $handle "\n$title"
  close $handle
  report_checks -corner slow -path_delay max -from $from -to $to -fields {slew cap fanout} >> $report
}
