# layout at both corners
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
set source_dir $::env(ECO_SOURCE_DIR)
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
source $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $source_dir/6_final.spef
read_spef -corner fast $source_dir/6_final.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_lines {}
set report_file $::env(REPORTS_DIR)/6_0_tail_fill.rpt

proc say { text } {
  global report_lines
  lappend report_lines $text
  puts "tail fill: $text"
}

proc write_report { verdict } {
  global report_lines report_file
  set handle [open $report_file w]
  puts $handle [join $report_lines \n]
  puts $handle $verdict
  close $handle
}

proc stop { text } {
  say "FAIL, $text"
  write_report FAIL
  error "tail fill: $text"
}

proc timing_summary { label } {
  foreach corner {slow fast} {
    say [format "%-6s %s corner: setup %.3f ns (total %.3f ns), hold %.3f ns (total %.3f ns)" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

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

# each net's routing, as the DEF writes it
proc routed_nets { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
  set nets {}
  foreach block [lrange [split [string map [list "\n    - " \x01] $section] \x01] 1 end] {
    dict set nets [lindex [split $block " "] 0] $block
  }
  return $nets
}

# odb refuses to rewire a cell or net held by dont_touch, so the hold is lifted for the
# edit alone
proc move_pin { iterm net } {
  global touched_nets
  set old [$iterm getNet]
  set held [list [$iterm getInst] $net]
  if { $old ne "NULL" } {
    lappend held $old
    lappend touched_nets [$old getName]
  }
  set states [lmap object $held { $object isDoNotTouch }]
  foreach object $held {
    $object setDoNotTouch 0
  }
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held state $states {
    $object setDoNotTouch $state
  }
  lappend touched_nets [$net getName]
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

# fill-enable inverters, and the fill paths from the fill scrambler through the kept
# AND cells into the tone output register
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tail\.u_fill_enable_(\d+)\.u_cell$} $name -> lane index] } {
    dict set lanes $lane inverters $index $inst
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_tail\.u_fill_gate_\d+\.u_cell$} $name -> lane] } {
    dict lappend lanes $lane gates [get_pins $name/A]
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
write_def $routing_def
set routing_before [routed_nets $routing_def]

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
foreach name $touched_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/6_0_tail_fill_drc.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $drc_report -droute_end_iter 64 -verbose 1
set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/6_0_tail_fill_antennas.log]
check_placement -verbose

# The router may also move wires of nets next to the touched ones.
write_def $routing_def
set routing_after [routed_nets $routing_def]
file delete $routing_def
set rerouted {}
set neighbours {}
dict for { name block } $routing_after {
  if { ![dict exists $routing_before $name] || [dict get $routing_before $name] ne $block } {
    lappend rerouted $name
    if { [lsearch -exact $touched_nets $name] < 0 } {
      lappend neighbours $name
    }
  }
}

# Timing keeps the start parasitics until the new extraction is read back.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_0_tail_fill.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
timing_summary after
fill_summary after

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
say "nets rerouted: [llength $rerouted], of them [llength $neighbours] not touched by the change"
foreach name [lsort $rerouted] {
  say "  $name[expr { [lsearch -exact $neighbours $name] >= 0 ? " (moved by the router)" : "" }]"
}

set problems {}
if { ![file exists $drc_report] } {
  lappend problems "no routing report $drc_report"
} elseif { [file size $drc_report] > 0 } {
  lappend problems "routing violations in $drc_report"
}
if { $antenna_count > 0 } {
  lappend problems "$antenna_count antenna violations"
}
foreach lane [lsort -integer [dict keys $lanes]] {
  if { [dict get $lanes $lane setup] eq "none" || [dict get $lanes $lane hold] eq "none" } {
    lappend problems "lane $lane: the fill paths are still constant"
  }
}
if { [llength $problems] } {
  stop [join $problems ", "]
}
write_report PASS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
