# start layout at both corners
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

# stage report, named by the caller's report_label and report_file
set ::report_lines {}

proc say { text } {
  lappend ::report_lines $text
  puts "$::report_label: $text"
}

proc write_report { verdict } {
  set handle [open $::report_file w]
  puts $handle [join $::report_lines \n]
  puts $handle $verdict
  close $handle
}

proc stop { text } {
  say "FAIL, $text"
  write_report FAIL
  error "$::report_label: $text"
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

# each net's routing, as the DEF writes it
proc routing_snapshot { path } {
  write_def $path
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

# The router may also move wires of nets next to the touched ones.
proc rerouted_nets { path before } {
  set after [routing_snapshot $path]
  file delete $path
  set rerouted {}
  dict for { name block } $after {
    if { ![dict exists $before $name] || [dict get $before $name] ne $block } {
      lappend rerouted $name
    }
  }
  return $rerouted
}

proc say_rerouted { rerouted touched } {
  set neighbours [lmap name $rerouted { if { $name in $touched } continue; set name }]
  say "nets rerouted: [llength $rerouted], of them [llength $neighbours] not touched by the change"
  foreach name [lsort $rerouted] {
    say "  $name[expr { $name in $neighbours ? " (moved by the router)" : "" }]"
  }
}

# reroute the touched nets, and list what the router left open
proc reroute { names stem } {
  global block
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set antenna_count [check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log]

  set problems {}
  if { ![file exists $drc_report] } {
    lappend problems "no routing report $drc_report"
  } elseif { [file size $drc_report] > 0 } {
    lappend problems "routing violations in $drc_report"
  }
  if { $antenna_count > 0 } {
    lappend problems "$antenna_count antenna violations"
  }
  return $problems
}

# Timing keeps the start parasitics until the new extraction is read back.
proc read_extraction { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# The source of a pin's signal, through buffers and inverters, and the number of
# inversions on the way (a port, or the output pin of the first other cell).
proc signal_source { iterm } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return [list "" $inverted]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return [list "" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|clkbuf|dlygate)} $master] } {
      set iterm [$inst findITerm A]
    } elseif { [regexp {^sg13g2_(inv|clkinv)} $master] } {
      set iterm [$inst findITerm A]
      set inverted [expr { !$inverted }]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
  return [list "" $inverted]
}

proc source_text { source } {
  lassign $source name inverted
  return [expr { $inverted ? "$name inverted" : $name }]
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a net tied low by a spare cluster's tie cell
proc spare_tie_net { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      return [expr { [string match spare_* [$inst getName]]
        && [[$inst getMaster] getName] eq "sg13g2_tielo" }]
    }
  }
  return 0
}

# A spare is unused while every data input sits on a spare tie net and a gate's output
# drives nothing. A flop keeps its clock, reset and scan pins, and its output on the chain.
proc unused_spare { inst } {
  set flop [expr { [$inst findITerm SCD] ne "NULL" }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isOutputSignal] } {
      if { !$flop && $net ne "NULL" && [llength [$net getITerms]] > 1 } {
        return 0
      }
    } elseif { [$iterm isInputSignal] } {
      if { [lsearch -exact {CLK RESET_B SCD SCE} [[$iterm getMTerm] getName]] < 0 && ![spare_tie_net $net] } {
        return 0
      }
    }
  }
  return 1
}

proc path_slack { delay corner args } {
  set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner]
  if { [llength $paths] == 0 } {
    return "none"
  }
  return [format "%.3f ns" [get_property [lindex $paths 0] slack]]
}

# the nearest cell within reach that is not yet taken
proc nearest { cells point reach taken } {
  set best ""
  set best_distance -1
  foreach cell $cells {
    if { [lsearch -exact $taken $cell] >= 0 } {
      continue
    }
    set d [distance [inst_centre $cell] $point]
    if { $d <= $reach && ($best_distance < 0 || $d < $best_distance) } {
      set best $cell
      set best_distance $d
    }
  }
  return $best
}
