set ::report_label "swap late"
set ::report_file $::env(REPORTS_DIR)/6_0_swap_late.rpt
source [file join [file dirname [info script]] eco_common.tcl]

timing_summary before

# taps and status register of each lane
set tap_names {u_late_decision u_status_write u_wdata_bit8 u_late_and u_late_tie}
set tap_masters {u_late_decision and2 u_status_write and2 u_wdata_bit8 inv u_late_and and2 u_late_tie tielo}
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_regs\.(u_[a-z0-9_]+)\.u_cell$} $name -> lane tap]
    && [lsearch -exact $tap_names $tap] >= 0 } {
    dict set lanes $lane $tap $inst
  } elseif { [regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.u_regs\.status\\?\[\d+\\?\]} $name -> lane]
    && [$inst findITerm CLK] ne "NULL" } {
    dict lappend lanes $lane status $inst
  }
}
if { [dict size $lanes] == 0 } {
  stop "no lane found"
}
foreach lane [lsort -integer [dict keys $lanes]] {
  foreach tap $tap_names {
    if { ![dict exists $lanes $lane $tap] } {
      stop "lane $lane has no cell g_lane\[$lane\].u_lane.u_regs.$tap.u_cell in the start layout"
    }
    set master [[[dict get $lanes $lane $tap] getMaster] getName]
    if { ![regexp "^sg13g2_[dict get $tap_masters $tap](_\\d+)?\$" $master] } {
      stop "lane $lane: $tap is a $master"
    }
  }
  if { ![dict exists $lanes $lane status] } {
    stop "lane $lane has no status register"
  }
}

# status register clock and reset
foreach lane [lsort -integer [dict keys $lanes]] {
  set clocks {}
  set resets {}
  foreach flop [dict get $lanes $lane status] {
    lappend clocks [signal_source [$flop findITerm CLK]]
    lappend resets [signal_source [$flop findITerm RESET_B]]
  }
  set clocks [lsort -unique $clocks]
  set resets [lsort -unique $resets]
  if { [llength $clocks] != 1 || [lindex $clocks 0 0] eq "" } {
    stop "lane $lane: the status register has no single clock source ($clocks)"
  }
  if { [llength $resets] != 1 || [lindex $resets 0 0] eq "" } {
    stop "lane $lane: the status register has no single reset source ($resets)"
  }
  dict set lanes $lane clock [lindex $clocks 0]
  dict set lanes $lane reset [lindex $resets 0]
  set first [lindex [dict get $lanes $lane status] 0]
  say [format "lane %d: status register on clock %s (net %s), reset %s (net %s)" $lane \
    [source_text [lindex $clocks 0]] [[[$first findITerm CLK] getNet] getName] \
    [source_text [lindex $resets 0]] [[[$first findITerm RESET_B] getNet] getName]]
}

# tap nets: late decision L, status write W and write-data bit 8 D8
foreach lane [lsort -integer [dict keys $lanes]] {
  set late_net [[[dict get $lanes $lane u_late_decision] findITerm X] getNet]
  set write_net [[[dict get $lanes $lane u_status_write] findITerm X] getNet]
  set bit_cell [dict get $lanes $lane u_wdata_bit8]
  set tie_net [[[dict get $lanes $lane u_late_tie] findITerm L_LO] getNet]
  set leg_pin [[dict get $lanes $lane u_late_and] findITerm B]
  foreach { label net } [list "late decision" $late_net "status write" $write_net "reserved bit tie" $tie_net] {
    if { $net eq "NULL" } {
      stop "lane $lane: the $label has no net"
    }
  }
  if { [$leg_pin getNet] ne $tie_net } {
    stop "lane $lane: the reserved bit's read leg is not on its tie-low net"
  }

  # The layout may take the bit from another lane's inverter, so the inversions back to
  # the write-data register decide whether the inverter's input or output carries D8.
  lassign [signal_source [$bit_cell findITerm A]] bit_source inverted
  if { $bit_source eq "" } {
    stop "lane $lane: write-data bit 8 has no source"
  }
  set bit_net [[$bit_cell findITerm [expr { $inverted ? "Y" : "A" }]] getNet]
  if { $bit_net eq "NULL" } {
    stop "lane $lane: write-data bit 8 has no net"
  }
  dict set lanes $lane late $late_net
  dict set lanes $lane write $write_net
  dict set lanes $lane bit $bit_net
  dict set lanes $lane tie $tie_net
  say [format "lane %d: L on %s, W on %s, D8 on %s (%s of u_wdata_bit8, from %s)" $lane [$late_net getName] \
    [$write_net getName] [$bit_net getName] [expr { $inverted ? "output" : "input" }] $bit_source]
}

# spares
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
  } elseif { [regexp {^sg13g2_(nand2|a21oi|inv)_\d+$} $master -> kind] } {
    dict lappend spare_gates $kind $inst
  }
}
say [format "%d unused spare flops, %s unused spare gates" [llength $spare_flops] \
  [join [lmap { kind cells } $spare_gates { format "%d %s" [llength $cells] $kind }] ", "]]

set taken {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set points [lmap tap {u_late_decision u_status_write u_late_and} { inst_centre [dict get $lanes $lane $tap] }]
  set centre [list [expr { ([lindex $points 0 0] + [lindex $points 1 0] + [lindex $points 2 0]) / 3 }] \
    [expr { ([lindex $points 0 1] + [lindex $points 1 1] + [lindex $points 2 1]) / 3 }]]

  # The nearest flop on the status register's clock and reset; others are reported.
  set flops [lsort -integer -index 0 [lmap flop $spare_flops { list [distance [inst_centre $flop] $centre] $flop }]]
  set flop ""
  foreach entry $flops {
    lassign $entry d candidate
    if { $d > $spare_reach } {
      break
    }
    set clock [signal_source [$candidate findITerm CLK]]
    set reset [signal_source [$candidate findITerm RESET_B]]
    if { $clock eq [dict get $lanes $lane clock] && $reset eq [dict get $lanes $lane reset] } {
      set flop $candidate
      break
    }
    say [format "lane %d: %s at %.1f um passed over, clock %s, reset %s" $lane [$candidate getName] \
      [expr { double($d) / $dbu }] [source_text $clock] [source_text $reset]]
  }
  if { $flop eq "" } {
    stop "lane $lane: no unused spare flop within [expr { $spare_reach / $dbu }] um on the status register's\
      clock [source_text [dict get $lanes $lane clock]] and reset [source_text [dict get $lanes $lane reset]]"
  }
  lappend taken $flop
  set flop_point [inst_centre $flop]
  set cells [list flop $flop]
  foreach kind {nand2 a21oi inv} {
    set candidates [expr { [dict exists $spare_gates $kind] ? [dict get $spare_gates $kind] : {} }]
    set gate [nearest $candidates $flop_point $spare_reach $taken]
    if { $gate eq "" } {
      stop "lane $lane: no unused spare $kind within [expr { $spare_reach / $dbu }] um of [$flop getName]"
    }
    lappend taken $gate
    lappend cells $kind $gate
  }
  dict set lanes $lane spares $cells
  say [format "lane %d: flop %s on clock %s (net %s), reset %s (net %s), as the status register" $lane \
    [$flop getName] [source_text [signal_source [$flop findITerm CLK]]] [[[$flop findITerm CLK] getNet] getName] \
    [source_text [signal_source [$flop findITerm RESET_B]]] [[[$flop findITerm RESET_B] getNet] getName]]
}

set gate_count 0
set flop_count 0
foreach lane [dict keys $lanes] {
  dict for { kind cell } [dict get $lanes $lane spares] {
    if { $kind eq "flop" } {
      incr flop_count
    } else {
      incr gate_count
    }
  }
}
if { $gate_count > $gate_limit } {
  stop "$gate_count spare gates wanted, at most $gate_limit allowed"
}

set routing_def $::env(OBJECTS_DIR)/6_0_swap_late_routing.def
set routing_before [routing_snapshot $routing_def]

global_route -start_incremental

# flag_next = L | (flag & !(W & D8)), set winning over clear
set touched_nets {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set spares [dict get $lanes $lane spares]
  set flop [dict get $spares flop]
  set nand [dict get $spares nand2]
  set aoi [dict get $spares a21oi]
  set inv [dict get $spares inv]

  set flag [[$flop findITerm Q] getNet]
  if { $flag eq "NULL" } {
    set flag [odb::dbNet_create $block swap_late_flag_$lane]
    move_pin [$flop findITerm Q] $flag
  }
  set keep [odb::dbNet_create $block swap_late_keep_$lane]
  set next_inverted [odb::dbNet_create $block swap_late_next_inverted_$lane]
  set next [odb::dbNet_create $block swap_late_next_$lane]

  move_pin [$nand findITerm A] [dict get $lanes $lane write]
  move_pin [$nand findITerm B] [dict get $lanes $lane bit]
  move_pin [$nand findITerm Y] $keep
  move_pin [$aoi findITerm A1] $flag
  move_pin [$aoi findITerm A2] $keep
  move_pin [$aoi findITerm B1] [dict get $lanes $lane late]
  move_pin [$aoi findITerm Y] $next_inverted
  move_pin [$inv findITerm A] $next_inverted
  move_pin [$inv findITerm Y] $next
  move_pin [$flop findITerm D] $next
  move_pin [[dict get $lanes $lane u_late_and] findITerm B] $flag
}

# reroute the touched nets
set touched_nets [lsort -unique $touched_nets]
set problems [reroute $touched_nets 6_0_swap_late]
check_placement -verbose
set rerouted [rerouted_nets $routing_def $routing_before]

read_extraction $::env(RESULTS_DIR)/6_0_swap_late.spef
timing_summary after

# the flag's own paths
foreach lane [lsort -integer [dict keys $lanes]] {
  set flop [dict get $lanes $lane spares flop]
  set d_pin [get_pins [$flop getName]/D]
  set q_pin [get_pins [$flop getName]/Q]
  say [format "lane %d: into the flag, setup %s slow, hold %s fast; from it, setup %s slow, hold %s fast" $lane \
    [path_slack max slow -to $d_pin] [path_slack min fast -to $d_pin] \
    [path_slack max slow -through $q_pin] [path_slack min fast -through $q_pin]]
}

# spares used and nets rerouted
foreach lane [lsort -integer [dict keys $lanes]] {
  dict for { kind cell } [dict get $lanes $lane spares] {
    lassign [$cell getLocation] x y
    say [format "lane %d: %-5s %-28s %-18s at %8.2f %8.2f" $lane $kind [$cell getName] [[$cell getMaster] getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }
}
say "spares used: $gate_count gates and $flop_count flops over [dict size $lanes] lanes, at most $gate_limit gates allowed"
say_rerouted $rerouted $touched_nets

if { [llength $problems] } {
  stop [join $problems ", "]
}
write_report PASS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
