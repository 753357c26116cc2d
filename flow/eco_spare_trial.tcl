set ::report_label "spare trial"
set ::report_file $::env(REPORTS_DIR)/6_0_spare_trial.rpt
source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] clock_root.tcl]

# the shared gate above a spare flop, through the buffers of its region tree
proc region_gate { flop } {
  set iterm [$flop findITerm CLK]
  for { set depth 0 } { $depth < 16 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match clock_gate_spare_* [$inst getName]] && [regexp {^sg13g2_slgcp_} $master] } {
      return $inst
    }
    if { ![regexp {^sg13g2_(buf|clkbuf|inv|clkinv)} $master] } {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# flops and tree buffers below a region gate
proc region_cells { net } {
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|clkbuf|inv|clkinv)} $master] } {
      set output [$inst findITerm [expr { [string match *inv* $master] ? "Y" : "X" }]]
      lappend buffers $inst
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lassign [region_cells [$output getNet]] below_flops below_buffers
        lappend flops {*}$below_flops
        lappend buffers {*}$below_buffers
      }
    } else {
      lappend flops $inst
    }
  }
  return [list $flops $buffers]
}

proc cell_snapshot { } {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

# the constraints' clock on a clock port
proc port_clock { port } {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_full_name $source] eq $port } {
        return [get_name $clock]
      }
    }
  }
  return ""
}

proc clock_text { delay corner pin } {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if { [llength $paths] == 0 } {
    return "none"
  }
  set clock [get_property [lindex $paths 0] endpoint_clock]
  return [expr { $clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock] }]
}

proc used_flop_paths { label } {
  global used
  foreach clock [dict keys $used] {
    set flop [dict get $used $clock flop]
    set d_pin [get_pins [$flop getName]/D]
    set q_pin [get_pins [$flop getName]/Q]
    set slacks [list [path_slack max slow -to $d_pin] [path_slack min fast -to $d_pin] \
      [path_slack max slow -through $q_pin] [path_slack min fast -through $q_pin]]
    dict set used $clock slacks $slacks
    dict set used $clock clocked [clock_text max slow $d_pin]
    say [format "%-6s %s flop %s: clocked by %s; into it, setup %s slow, hold %s fast; from it, setup %s slow, hold %s fast" \
      $label $clock [$flop getName] [dict get $used $clock clocked] {*}$slacks]
  }
}

set clock_ports {core_clk ahb_hclk}
set gate_limit 30
set spare_reach [expr { 150 * $dbu }]
set flop_master sg13g2_sdfrbpq_1

timing_summary before
set cells_before [cell_snapshot]

# unused spares
set spare_flops {}
set spare_gates {}
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || ![unused_spare $inst] } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { $master eq $flop_master } {
    lappend spare_flops $inst
  } elseif { [regexp {^sg13g2_(nand2|inv)_\d+$} $master -> kind] } {
    dict lappend spare_gates $kind $inst
  }
}
foreach kind {nand2 inv} {
  if { ![dict exists $spare_gates $kind] } {
    dict set spare_gates $kind {}
  }
}
say [format "%d unused spare flops, %d unused spare nand2 and %d unused spare inv" [llength $spare_flops] \
  [llength [dict get $spare_gates nand2]] [llength [dict get $spare_gates inv]]]

# functional registers by clock, synchronizer stages aside, since a second load on a stage that may go
# metastable would be a crossing of its own
set registers {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || [string match *u_sync_* [$inst getName]]
    || [string match u_core_reset.* [$inst getName]] || [$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"
    || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL" } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root in $clock_ports } {
    dict lappend registers $root [list {*}[inst_centre $inst] $inst]
  }
}

# Each clock takes the gated spare flop with the shortest reach to a functional register and to
# a spare nand2, so that the new wires stay short.
set used {}
set taken {}
foreach clock $clock_ports {
  if { ![dict exists $registers $clock] } {
    stop "no functional register on $clock"
  }
  set best ""
  set best_cost -1
  foreach flop $spare_flops {
    set gate [region_gate $flop]
    if { $gate eq "" || ![regexp "^clock_gate_spare_${clock}_\\d+\$" [$gate getName]] } {
      continue
    }
    set point [inst_centre $flop]
    set nand [nearest [dict get $spare_gates nand2] $point $spare_reach $taken]
    lassign $point x y
    set register ""
    set register_distance -1
    foreach entry [dict get $registers $clock] {
      set d [expr { abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y) }]
      if { $register_distance < 0 || $d < $register_distance } {
        set register [lindex $entry 2]
        set register_distance $d
      }
    }
    if { $nand eq "" || $register_distance > $spare_reach } {
      continue
    }
    set cost [expr { [distance [inst_centre $nand] $point] + $register_distance }]
    if { $best_cost < 0 || $cost < $best_cost || ($cost == $best_cost && [$flop getName] < [[lindex $best 0] getName]) } {
      set best [list $flop $gate $nand $register]
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    stop "no unused spare flop on $clock below a region gate with a spare nand2 and a register within\
      [expr { $spare_reach / $dbu }] um"
  }
  lassign $best flop gate nand register
  lappend taken $flop $nand

  # The region gate must still be off, its GATE on its own kept tie-low net.
  set name [$gate getName]
  set enable [[$gate findITerm GATE] getNet]
  set tie [$block findInst ${name}_tie]
  if { $enable eq "NULL" || [$enable getName] ne "${name}_enable" || $tie eq "NULL"
    || [[$tie findITerm L_LO] getNet] ne $enable } {
    stop "$name: GATE is not on ${name}_enable from ${name}_tie"
  }

  # No spare tie-high cell exists, so an unused spare inverter makes the 1. Its input moves to the
  # region's own tie-low net, which keeps that tie cell loaded. Of the spare gates the inverter is
  # the least use for logic, so it goes first.
  set inverter [nearest [dict get $spare_gates inv] [pin_centre [$gate findITerm GATE]] $spare_reach $taken]
  if { $inverter eq "" } {
    stop "$name: no unused spare inverter within [expr { $spare_reach / $dbu }] um"
  }
  lappend taken $inverter
  lassign [region_cells [[$gate findITerm GCLK] getNet]] region_flops region_buffers
  dict set used $clock [dict create flop $flop gate $gate nand $nand inverter $inverter register $register \
    enable $enable region_flops [llength $region_flops] region_buffers [llength $region_buffers]]
}

set gate_count [expr { 2 * [dict size $used] }]
set flop_count [dict size $used]
if { $gate_count > $gate_limit } {
  stop "$gate_count spare gates wanted, at most $gate_limit allowed"
}

used_flop_paths before

set routing_def $::env(OBJECTS_DIR)/6_0_spare_trial_routing.def
set routing_before [routing_snapshot $routing_def]

global_route -start_incremental

# gate enabled by the inverter; D = !(Q & R), with R a nearby register's output
set touched_nets {}
foreach clock [dict keys $used] {
  dict with used $clock {
    set high [odb::dbNet_create $block "[$gate getName]_high"]
    move_pin [$inverter findITerm A] $enable
    move_pin [$inverter findITerm Y] $high
    move_pin [$gate findITerm GATE] $high

    set state [[$flop findITerm Q] getNet]
    set next [odb::dbNet_create $block "spare_trial_${clock}_next"]
    move_pin [$nand findITerm A] $state
    move_pin [$nand findITerm B] [[$register findITerm Q] getNet]
    move_pin [$nand findITerm Y] $next
    move_pin [$flop findITerm D] $next
  }
}

# reroute the touched nets
set touched_nets [lsort -unique $touched_nets]
set problems [reroute $touched_nets 6_0_spare_trial]
check_placement -verbose
set rerouted [rerouted_nets $routing_def $routing_before]

# The edit is metal only: every cell keeps its master, place and orientation.
set cells_after [cell_snapshot]
set added [lmap name [dict keys $cells_after] { expr { [dict exists $cells_before $name] ? [continue] : $name } }]
set removed [lmap name [dict keys $cells_before] { expr { [dict exists $cells_after $name] ? [continue] : $name } }]
set changed {}
dict for { name entry } $cells_before {
  if { [dict exists $cells_after $name] && [dict get $cells_after $name] ne $entry } {
    lappend changed $name
  }
}
say [format "cells: %d before, %d after, %d added, %d removed, %d moved or resized" [dict size $cells_before] \
  [dict size $cells_after] [llength $added] [llength $removed] [llength $changed]]
foreach name [concat $added $removed $changed] {
  say "  $name"
}
if { [llength $added] || [llength $removed] || [llength $changed] } {
  stop "cells added, removed, moved or resized"
}

read_extraction $::env(RESULTS_DIR)/6_0_spare_trial.spef
timing_summary after
used_flop_paths after

# the used flops' worst paths, in full
set paths_report $::env(REPORTS_DIR)/6_0_spare_trial_paths.rpt
set handle [open $paths_report w]
close $handle
foreach clock [dict keys $used] {
  set flop [dict get $used $clock flop]
  foreach { delay corner } {max slow min fast} {
    report_checks -path_delay $delay -corner $corner -to [get_pins [$flop getName]/D] -fields {slew cap fanout} \
      >> $paths_report
    report_checks -path_delay $delay -corner $corner -through [get_pins [$flop getName]/Q] -fields {slew cap fanout} \
      >> $paths_report
  }
}

# spares used, the region each gate now clocks, and nets rerouted
foreach clock [dict keys $used] {
  dict with used $clock {
    foreach { role cell } [list flop $flop nand2 $nand "tie-high" $inverter "region gate" $gate register $register] {
      lassign [$cell getLocation] x y
      say [format "%s: %-11s %-40s %-16s at %8.2f %8.2f" $clock $role [$cell getName] [[$cell getMaster] getName] \
        [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    }
    say [format "%s: %s GATE moved from %s to %s, the output of %s with its input on %s" $clock [$gate getName] \
      [$enable getName] [$gate getName]_high [$inverter getName] [$enable getName]]
    say [format "%s: %s clocks %d flops through %d tree cells from here on" $clock [$gate getName] $region_flops \
      $region_buffers]
  }
}
say "spares used: $gate_count gates ([dict size $used] nand2, [dict size $used] inverters as tie-high) and\
  $flop_count flops, at most $gate_limit gates allowed"
say_rerouted $rerouted $touched_nets

foreach clock [dict keys $used] {
  set flop [dict get $used $clock flop]
  set expected [port_clock $clock]
  if { $expected eq "" || [dict get $used $clock clocked] ne $expected } {
    lappend problems "[$flop getName] is clocked by [dict get $used $clock clocked], not by the clock on port $clock"
  }
  foreach slack [dict get $used $clock slacks] check {"setup into" "hold into" "setup from" "hold from"} {
    if { $slack eq "none" } {
      lappend problems "[$flop getName]: no $check path"
    } elseif { [string map {" ns" ""} $slack] < 0 } {
      lappend problems "[$flop getName]: $check at $slack"
    }
  }
}
if { [llength $problems] } {
  stop [join $problems ", "]
}
write_report PASS

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
