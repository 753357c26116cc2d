set ::report_label "reset order"
set ::report_file $::env(REPORTS_DIR)/6_0_reset_order.rpt
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] tree_spacing.tcl]

timing_summary before

# bridge registers of the AHB half
proc bridge_flop { pattern } {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    stop "[llength $found] flops match $pattern in the start layout, one expected"
  }
  return [lindex $found 0]
}

set request [bridge_flop {^u_bridge_ahb\.request(\$_DFF_[A-Z0-9]+_)?$}]
set running [bridge_flop {^u_bridge_ahb\.ahb_down(\$_DFF_[A-Z0-9]+_)?$}]

# ahb_down resets to 1, so its flop holds the complement: reset low, then its tied-high D from the first edge on
set running_feed [signal_source [$running findITerm D]]
lassign $running_feed feed_name feed_inverted
if { ![regexp {^(.*)/L_HI$} $feed_name -> tie_name] || $feed_inverted
  || [[[$block findInst $tie_name] getMaster] getName] ne "sg13g2_tiehi" } {
  stop "[$running getName] is not fed from a tie-high cell ([source_text $running_feed])"
}
set running_net [[$running findITerm Q] getNet]
set old_next [[$request findITerm D] getNet]
foreach { label net } [list "AHB half running" $running_net "request's next state" $old_next] {
  if { $net eq "NULL" } {
    stop "the $label has no net"
  }
}
set clock [signal_source [$request findITerm CLK]]
set reset [signal_source [$request findITerm RESET_B]]
if { [signal_source [$running findITerm CLK]] ne $clock || [signal_source [$running findITerm RESET_B]] ne $reset } {
  stop "[$running getName] is not on the request's clock [source_text $clock] and reset [source_text $reset]"
}
say [format "request %s on clock %s, reset %s, next state on %s" [$request getName] [source_text $clock] \
  [source_text $reset] [$old_next getName]]
say [format "AHB half running on %s (Q of %s, fed from %s)" [$running_net getName] [$running getName] $feed_name]

# spares near the request
set gate_limit 30
set spare_reach [expr { 150 * $dbu }]
set flop_master sg13g2_sdfrbpq_1
set spare_flops {}
set spare_gates {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || ![unused_spare $inst] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master eq $flop_master } {
    lappend spare_flops $inst
  } elseif { [regexp {^sg13g2_(nand2|inv|buf)_\d+$} $master -> kind] } {
    dict lappend spare_gates $kind $inst
  }
}
say [format "%d unused spare flops, %s unused spare gates" [llength $spare_flops] \
  [join [lmap { kind cells } $spare_gates { format "%d %s" [llength $cells] $kind }] ", "]]

# The flag's flop must share the request's clock and reset, so that both leave the AHB reset at the same edge.
# Spares take the clock of most flops in their square, so where core flops crowd the bridge the nearest such
# flop can lie far off. It is then taken from farther away. A spare buffer beside ahb_down's flop drives a long
# input, so that the crossing of ahb_down to the core half keeps its load.
set far_reach [expr { 1000 * $dbu }]
set centre [inst_centre $request]
set flop ""
set flop_distance 0
foreach entry [lsort -integer -index 0 [lmap candidate $spare_flops { list [distance [inst_centre $candidate] $centre] $candidate }]] {
  lassign $entry d candidate
  if { $d > $far_reach } {
    break
  }
  set candidate_clock [signal_source [$candidate findITerm CLK]]
  set candidate_reset [signal_source [$candidate findITerm RESET_B]]
  if { $candidate_clock eq $clock && $candidate_reset eq $reset } {
    set flop $candidate
    set flop_distance $d
    break
  }
  if { $d <= $spare_reach } {
    say [format "%s at %.1f um passed over, clock %s, reset %s" [$candidate getName] [expr { double($d) / $dbu }] \
      [source_text $candidate_clock] [source_text $candidate_reset]]
  }
}
if { $flop eq "" } {
  stop "no unused spare flop within [expr { $far_reach / $dbu }] um of the request on clock [source_text $clock]\
    and reset [source_text $reset]"
}
if { $flop_distance > $spare_reach } {
  say [format "no unused spare flop on clock %s within %.0f um of the request; %s is the nearest, at %.1f um" \
    [source_text $clock] [expr { double($spare_reach) / $dbu }] [$flop getName] [expr { double($flop_distance) / $dbu }]]
}
set taken [list $flop]
set cells [list flop $flop]
foreach kind {nand2 inv} {
  set candidates [expr { [dict exists $spare_gates $kind] ? [dict get $spare_gates $kind] : {} }]
  set gate [nearest $candidates $centre $spare_reach $taken]
  if { $gate eq "" } {
    stop "no unused spare $kind within [expr { $spare_reach / $dbu }] um of the request"
  }
  lappend taken $gate
  lappend cells $kind $gate
}
set input_distance [distance [inst_centre $flop] [inst_centre $running]]
if { $input_distance > $spare_reach } {
  say [format "%s lies %.1f um from %s, so a spare buffer drives its input" [$flop getName] \
    [expr { double($input_distance) / $dbu }] [$running getName]]
  set candidates [expr { [dict exists $spare_gates buf] ? [dict get $spare_gates buf] : {} }]
  set gate [nearest $candidates [inst_centre $running] $spare_reach $taken]
  if { $gate eq "" } {
    stop "no unused spare buf within [expr { $spare_reach / $dbu }] um of [$running getName]"
  }
  lappend taken $gate
  lappend cells buf $gate
}
set gate_count [expr { [llength $cells] / 2 - 1 }]
if { $gate_count > $gate_limit } {
  stop "$gate_count spare gates wanted, at most $gate_limit allowed"
}

# tree nets that the router flags for crosstalk, from the start layout
set spaced_nets {}
if { [info exists ::env(RESET_ORDER_SPACED_NETS)] && $::env(RESET_ORDER_SPACED_NETS) ne "" } {
  set handle [open $::env(RESET_ORDER_SPACED_NETS)]
  foreach line [split [read $handle] \n] {
    set name [lindex [split [string trim $line]] 0]
    if { $name eq "" || [string index $name 0] eq "#" } {
      continue
    }
    if { [$block findNet $name] eq "NULL" } {
      stop "net $name of $::env(RESET_ORDER_SPACED_NETS) is not in the start layout"
    }
    lappend spaced_nets $name
  }
  close $handle
}
say "tree nets to space: [llength $spaced_nets]"
foreach name $spaced_nets {
  say "  $name"
}

set routing_def $::env(OBJECTS_DIR)/6_0_reset_order_routing.def
set routing_before [routing_snapshot $routing_def]

global_route -start_incremental

# known = !ahb_down delayed by one edge; request_next = old_next & known
set touched_nets {}
set nand [dict get $cells nand2]
set inv [dict get $cells inv]
set known [[$flop findITerm Q] getNet]
if { $known eq "NULL" } {
  set known [odb::dbNet_create $block reset_order_known]
  move_pin [$flop findITerm Q] $known
}
set next_inverted [odb::dbNet_create $block reset_order_next_inverted]
set next [odb::dbNet_create $block reset_order_next]
if { [dict exists $cells buf] } {
  set buffer [dict get $cells buf]
  set running_far [odb::dbNet_create $block reset_order_running]
  move_pin [$buffer findITerm A] $running_net
  move_pin [$buffer findITerm X] $running_far
  move_pin [$flop findITerm D] $running_far
} else {
  move_pin [$flop findITerm D] $running_net
}
move_pin [$nand findITerm A] $old_next
move_pin [$nand findITerm B] $known
move_pin [$nand findITerm Y] $next_inverted
move_pin [$inv findITerm A] $next_inverted
move_pin [$inv findITerm Y] $next
move_pin [$request findITerm D] $next

space_tree_nets $spaced_nets
set touched_nets [lsort -unique [concat $touched_nets $spaced_nets]]
set problems [reroute $touched_nets 6_0_reset_order]
check_placement -verbose
set rerouted [rerouted_nets $routing_def $routing_before]

read_extraction $::env(RESULTS_DIR)/6_0_reset_order.spef
timing_summary after

# the flag's own paths
set known_d [get_pins [$flop getName]/D]
set request_d [get_pins [$request getName]/D]
set path_figures [list \
  setup_flag [path_slack max slow -to $known_d] hold_flag [path_slack min fast -to $known_d] \
  setup_request [path_slack max slow -to $request_d] hold_request [path_slack min fast -to $request_d]]
say [format "into the flag: setup %s slow, hold %s fast; into the request: setup %s slow, hold %s fast" \
  {*}[dict values $path_figures]]
dict for { label figure } $path_figures {
  if { $figure eq "none" } {
    lappend problems "no timed path for $label"
  } elseif { [string range $figure 0 0] eq "-" } {
    lappend problems "$label misses by $figure"
  }
}

# spares used and nets rerouted
set core_box [$block getCoreArea]
dict for { kind cell } $cells {
  lassign [$cell getLocation] x y
  say [format "%-5s %-28s %-18s at %8.2f %8.2f, square %d,%d" $kind [$cell getName] [[$cell getMaster] getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [expr { ($x - [$core_box xMin]) / (100 * $dbu) }] [expr { ($y - [$core_box yMin]) / (100 * $dbu) }]]
}
say "spares used: $gate_count gates and 1 flops over the bridge, at most $gate_limit gates allowed"
say_rerouted $rerouted $touched_nets

if { [llength $problems] } {
  stop [join $problems ", "]
}
write_report PASS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
