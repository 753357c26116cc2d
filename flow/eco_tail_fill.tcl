set ::report_label "tail fill"
set ::report_file $::env(REPORTS_DIR)/6_0_tail_fill.rpt
source [file join [file dirname [info script]] eco_common.tcl]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# worst slack of the fill paths of one lane, or "none" while they are constant
proc fill_slack { lane delay corner } {
  global lanes
  set paths [find_timing_paths -from [dict get $lanes $lane starts] -through [dict get $lanes $lane gates] \
    -to [dict get $lanes $lane ends] -path_delay $delay -corner $corner]
  if { [llength $paths] == 0 } {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

proc fill_summary { label } {
  global lanes
  foreach lane [lsort -integer [dict keys $lanes]] {
    set setup [fill_slack $lane max slow]
    set hold [fill_slack $lane min fast]
    say [format "%-6s lane %d fill paths: setup %s at slow, hold %s at fast" $label $lane \
      [expr { $setup eq "none" ? "none" : [format "%.3f ns" $setup] }] \
      [expr { $hold eq "none" ? "none" : [format "%.3f ns" $hold] }]]
    dict set lanes $lane setup $setup
    dict set lanes $lane hold $hold
  }
}

# the nearest spare buffer within reach whose input is still on its tie and whose output drives nothing
proc nearest_spare_buffer { point } {
  global block low_nets used_gates tie_reach
  set buffer ""
  set best_distance -1
  foreach inst [$block getInsts] {
    if { ![string match spare_* [$inst getName]] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
      || [lsearch -exact $used_gates $inst] >= 0 } {
      continue
    }
    set output [$inst findITerm X]
    set feed [[$inst findITerm A] getNet]
    if { ([$output getNet] ne "NULL" && [load_count [$output getNet]] > 0) || $feed eq "NULL"
      || ![dict exists $low_nets [$feed getName]] } {
      continue
    }
    set d [distance [pin_centre $output] $point]
    if { $d <= $tie_reach && ($best_distance < 0 || $d < $best_distance) } {
      set buffer $inst
      set best_distance $d
    }
  }
  return [list $buffer $best_distance]
}

# fill-enable inverters, and the fill paths from the fill scrambler through the kept
# AND cells into the tone output register
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tail\.u_fill_enable_(\d+)\.u_cell$} $name -> lane index] } {
    dict set lanes $lane inverters $index $inst
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tail\.u_fill_gate_\d+\.u_cell$} $name -> lane] } {
    dict lappend lanes $lane gates [get_pins $name/A]
    dict lappend lanes $lane gate_cells $inst
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_fill\.} $name -> lane] && [$inst findITerm CLK] ne "NULL" } {
    dict lappend lanes $lane starts [get_pins $name/CLK]
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tone_out\.tone_bits\\?\[\d+\\?\]} $name -> lane]
    && [$inst findITerm D] ne "NULL" } {
    dict lappend lanes $lane ends [get_pins $name/D]
  }
}
if { [dict size $lanes] == 0 } {
  stop "no lane found"
}
foreach lane [lsort -integer [dict keys $lanes]] {
  foreach part {inverters gates starts ends} {
    if { ![dict exists $lanes $lane $part] } {
      stop "lane $lane has no $part of the fill paths"
    }
  }
  foreach index {0 1} {
    if { ![dict exists $lanes $lane inverters $index] } {
      stop "lane $lane has no cell g_lane\[$lane\].u_lane.u_tail.u_fill_enable_$index.u_cell in the start layout"
    }
  }
}

timing_summary before
fill_summary before

# each inverter's input on a tie-high net, its output on the fill-enable net
set tie_fanout 8
set tie_reach [expr { 100 * $dbu }]
foreach lane [lsort -integer [dict keys $lanes]] {
  dict for { index inverter } [dict get $lanes $lane inverters] {
    if { ![regexp {^sg13g2_inv_\d+$} [[$inverter getMaster] getName]] } {
      stop "lane $lane: u_fill_enable_$index is a [[$inverter getMaster] getName]"
    }
    set input [$inverter findITerm A]
    set high [$input getNet]
    set driver [expr { $high eq "NULL" ? "" : [driver_of $high] }]
    if { $driver eq "" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tiehi" } {
      stop "lane $lane: the input of u_fill_enable_$index is not on a tie-high net"
    }
    set enable [[$inverter findITerm Y] getNet]
    if { $enable eq "NULL" } {
      stop "lane $lane: u_fill_enable_$index drives no net"
    }
    say [format "lane %d: u_fill_enable_%d on %s from %s, drives %s with %d loads" $lane $index [$high getName] \
      [[$driver getInst] getName] [$enable getName] [load_count $enable]]
  }
}

# tie-low nets of the spare clusters with room below the fanout limit
set low_nets {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_tielo" } {
    set output [$inst findITerm L_LO]
    set net [$output getNet]
    if { $net ne "NULL" } {
      dict set low_nets [$net getName] [list $output [load_count $net]]
    }
  }
}
say "[dict size $low_nets] spare tie-low nets"

set routing_def $::env(OBJECTS_DIR)/6_0_tail_fill_routing.def
set routing_before [routing_snapshot $routing_def]

global_route -start_incremental

# A tie-low on the inverter's input makes the enable 1. Where no spare tie-low with room
# is near, a spare buffer whose input stays on its tie gives the 0, and counts as a gate.
set touched_nets {}
set used_gates {}
set moves {}
foreach lane [lsort -integer [dict keys $lanes]] {
  dict for { index inverter } [dict get $lanes $lane inverters] {
    set input [$inverter findITerm A]
    set point [pin_centre $input]
    set best ""
    set best_distance -1
    dict for { name entry } $low_nets {
      lassign $entry output loads
      set d [distance [pin_centre $output] $point]
      if { $loads < $tie_fanout && $d <= $tie_reach && ($best_distance < 0 || $d < $best_distance) } {
        set best $name
        set best_distance $d
      }
    }
    set high [[$input getNet] getName]
    if { $best ne "" } {
      lassign [dict get $low_nets $best] output loads
      move_pin $input [$block findNet $best]
      dict set low_nets $best [list $output [expr { $loads + 1 }]]
      lappend moves [format "lane %d: u_fill_enable_%d input from %s to %s (%s, %.1f um, %d of %d loads)" $lane $index \
        $high $best [[$output getInst] getName] [expr { double($best_distance) / $dbu }] [expr { $loads + 1 }] $tie_fanout]
      continue
    }
    lassign [nearest_spare_buffer $point] buffer best_distance
    if { $buffer eq "" } {
      stop "lane $lane: neither a spare tie-low with room nor an unused spare buffer within\
        [expr { $tie_reach / $dbu }] um of u_fill_enable_$index"
    }
    lappend used_gates $buffer
    set low [[$buffer findITerm X] getNet]
    if { $low eq "NULL" } {
      set low [odb::dbNet_create $block fill_enable_low_${lane}_$index]
      move_pin [$buffer findITerm X] $low
    }
    move_pin $input $low
    lappend moves [format "lane %d: u_fill_enable_%d input from %s to %s, output of spare %s (%.1f um)" $lane $index \
      $high [$low getName] [$buffer getName] [expr { double($best_distance) / $dbu }]]
  }
}
set gate_limit 30
if { [llength $used_gates] > $gate_limit } {
  stop "[llength $used_gates] spare gates wanted, at most $gate_limit allowed"
}

# reroute the touched nets
set touched_nets [lsort -unique $touched_nets]
set problems [reroute $touched_nets 6_0_tail_fill]
check_placement -verbose

read_extraction $::env(RESULTS_DIR)/6_0_tail_fill.spef
timing_summary after
fill_summary after

# The fill paths are live from here on, so their hold is repaired in this stage. A fill bit short of
# the bar at the fast corner gets a spare buffer in front of its kept AND cell, counted against the
# spare gates, and the nets are routed again. FILL_HOLD_MARGIN can raise the bar, never lower it.
set setup_bar 1.0
set hold_bar [expr { [info exists ::env(FILL_HOLD_MARGIN)] ? $::env(FILL_HOLD_MARGIN) : 0.0 }]
if { ![string is double -strict $hold_bar] || $hold_bar < 0.0 } {
  stop "FILL_HOLD_MARGIN is $hold_bar, it must be a number of ns of at least 0"
}
set hold_fixes {}
for { set round 1 } { $round <= 3 } { incr round } {
  set short {}
  foreach lane [lsort -integer [dict keys $lanes]] {
    if { [dict get $lanes $lane hold] eq "none" || [dict get $lanes $lane hold] >= $hold_bar } {
      continue
    }
    foreach pin [dict get $lanes $lane gates] gate [dict get $lanes $lane gate_cells] {
      set paths [find_timing_paths -from [dict get $lanes $lane starts] -through $pin \
        -to [dict get $lanes $lane ends] -path_delay min -corner fast]
      if { [llength $paths] && [get_property [lindex $paths 0] slack] < $hold_bar } {
        lappend short [list $lane $gate [get_property [lindex $paths 0] slack]]
      }
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  if { [llength $used_gates] + [llength $short] > $gate_limit } {
    stop "hold of [llength $short] fill bits below $hold_bar ns wants [expr { [llength $used_gates] + [llength $short] }]\
      spare gates, at most $gate_limit allowed"
  }
  set first_touched [llength $touched_nets]
  global_route -start_incremental
  foreach entry $short {
    lassign $entry lane gate slack
    set name [$gate getName]
    set input [$gate findITerm A]
    lassign [nearest_spare_buffer [pin_centre $input]] buffer buffer_distance
    if { $buffer eq "" } {
      stop "lane $lane: no unused spare buffer within [expr { $tie_reach / $dbu }] um of $name for its hold"
    }
    lappend used_gates $buffer
    set delayed [[$buffer findITerm X] getNet]
    if { $delayed eq "NULL" } {
      regexp {u_fill_gate_(\d+)} $name -> bit
      set delayed [odb::dbNet_create $block fill_hold_${lane}_${bit}_$round]
      move_pin [$buffer findITerm X] $delayed
    }
    set fill_net [$input getNet]
    move_pin [$buffer findITerm A] $fill_net
    move_pin $input $delayed
    lappend hold_fixes [format "lane %d: %s from %.3f ns, spare %s (%.1f um) in front, round %d" $lane $name $slack \
      [$buffer getName] [expr { double($buffer_distance) / $dbu }] $round]
  }
  set problems [concat $problems [reroute [lsort -unique [lrange $touched_nets $first_touched end]] \
    6_0_tail_fill_hold_$round]]
  read_extraction $::env(RESULTS_DIR)/6_0_tail_fill.spef
  timing_summary "hold $round"
  fill_summary "hold $round"
}
set touched_nets [lsort -unique $touched_nets]
set rerouted [rerouted_nets $routing_def $routing_before]

# the worst fill path of each lane, in full
set paths_report $::env(REPORTS_DIR)/6_0_tail_fill_paths.rpt
set handle [open $paths_report w]
close $handle
foreach lane [lsort -integer [dict keys $lanes]] {
  foreach { delay corner } {max slow min fast} {
    report_checks -path_delay $delay -corner $corner -from [dict get $lanes $lane starts] \
      -through [dict get $lanes $lane gates] -to [dict get $lanes $lane ends] -fields {slew cap fanout} \
      >> $paths_report
  }
}

foreach line $moves {
  say $line
}
foreach cell $used_gates {
  say [format "spare %s (%s)" [$cell getName] [[$cell getMaster] getName]]
}
say "spares used: [llength $used_gates] gates and 0 flops over [dict size $lanes] lanes, at most $gate_limit gates allowed"
say_rerouted $rerouted $touched_nets

foreach line $hold_fixes {
  say $line
}
foreach lane [lsort -integer [dict keys $lanes]] {
  set setup [dict get $lanes $lane setup]
  set hold [dict get $lanes $lane hold]
  if { $setup eq "none" || $hold eq "none" } {
    lappend problems "lane $lane: the fill paths are still constant"
  } elseif { $setup < $setup_bar || $hold < $hold_bar } {
    lappend problems [format "lane %d: fill paths at setup %.3f ns and hold %.3f ns, bars %.1f ns and %.3f ns" \
      $lane $setup $hold $setup_bar $hold_bar]
  }
}
if { [llength $problems] } {
  stop [join $problems ", "]
}
write_report PASS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
