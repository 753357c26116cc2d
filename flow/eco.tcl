source [file join [file dirname [info script]] eco_common.tcl]

# memory inputs over their slew limits
proc memory_pins_over { block factor } {
  set memory_pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        dict set memory_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] $iterm
      }
    }
  }
  set found {}
  foreach corner {slow fast} {
    with_output_to_variable checks {
      report_check_types -max_slew -max_count 1000000 -digits 4 -corner $corner
    }
    foreach line [split $checks \n] {
      if { [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]
        && [dict exists $memory_pins $pin] && $slew > $limit * $factor } {
        puts [format "eco: %s at %s, slew %.4f ns, limit %.4f ns" $pin $corner $slew $limit]
        dict set found $pin [dict get $memory_pins $pin]
      }
    }
  }
  return $found
}

# a buffer at a memory pin, on the rows nearest to it
proc buffer_pin { iterm pin cell kind } {
  global block dbu touched_nets new_cells
  set box [$iterm getBBox]
  set x [expr { double([$box xMin] + [$box xMax]) / 2 / $dbu }]
  set y [expr { double([$box yMin] + [$box yMax]) / 2 / $dbu }]
  lappend touched_nets [[$iterm getNet] getName]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location [list $x $y] -buffer_name eco_${kind}_buffer -net_name eco_${kind}_net]
  lappend new_cells [$block findInst [get_full_name $buffer]]
  lappend touched_nets [[$iterm getNet] getName]
  return [get_full_name $buffer]
}

# The router's extraction reads these slews some 5 % lower than the sign-off extraction,
# so a pin counts from its limit less the repair's slew margin, as in the flow's repair.
set slow_pins [memory_pins_over $block [expr { 1.0 - $::env(SLEW_MARGIN) / 100.0 }]]
if { [dict size $slow_pins] == 0 } {
  puts "eco: no memory input over its slew limit less the margin"
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# a buffer at each such pin
set slew_buffer sg13g2_buf_2
set touched_nets {}
set new_cells {}
dict for { pin iterm } $slow_pins {
  set net [$iterm getNet]
  set buffer [buffer_pin $iterm $pin $slew_buffer slew]
  puts "eco: $buffer ($slew_buffer) drives $pin from net [$net getName]"
}

# Memory inputs short of hold. The memories' hold time is 0.37 ns at the fast corner, and
# the sign-off extraction reads some of these short paths up to 15 ps faster than the
# router's, so a pin within the margin gets a buffer beside it.
set hold_margin 0.04
set hold_buffer sg13g2_buf_1
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
    if { [dict exists $slow_pins $pin] } {
      continue
    }
    set slack [get_property [get_pins $pin] slack_min]
    if { $slack >= $hold_margin } {
      continue
    }
    set buffer [buffer_pin $iterm $pin $hold_buffer hold]
    puts [format "eco: %s (%s) delays %s, hold slack %.4f ns" $buffer $hold_buffer $pin $slack]
  }
}

# Only the new cells are legalized: all others are locked around the placement.
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %s placed at %.2f %.2f" [$inst getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# reroute the touched nets
set problems [reroute [lsort -unique $touched_nets] 6_0_eco]
if { [llength $problems] > 0 } {
  error "eco: [join $problems {; }]"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# slews and slack on the new wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set report $::env(REPORTS_DIR)/6_0_eco.rpt
set handle [open $report w]
foreach corner {slow fast} {
  puts $handle [format "%s corner: setup slack %.3f ns, hold slack %.3f ns" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
close $handle
foreach corner {slow fast} {
  foreach name [lsort -unique $touched_nets] {
    report_check_types -max_slew -net [get_nets $name] -corner $corner -max_count 4 -digits 4 >> $report
  }
}
puts [exec cat $report]
if { [dict size [memory_pins_over $block 1.0]] > 0 } {
  error "eco: memory inputs are still over their slew limits"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
