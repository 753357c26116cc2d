# run by openroad with RESET_TREE_DEF, RESET_TREE_SPEF, RESET_TREE_SDC (the functional constraints),
# RESET_TREE_CORNER (slow or fast) and RESET_TREE_REPORT set
proc give_up { text } {
  puts "reset tree: FAIL, $text"
  exit 1
}

foreach name {RESET_TREE_DEF RESET_TREE_SPEF RESET_TREE_SDC RESET_TREE_CORNER RESET_TREE_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
foreach name {RESET_TREE_DEF RESET_TREE_SPEF RESET_TREE_SDC} {
  if { ![file readable $::env($name)] } {
    give_up "no file $::env($name)"
  }
}
set corner $::env(RESET_TREE_CORNER)
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if { ![dict exists $views $corner] } {
  give_up "RESET_TREE_CORNER is $corner, not one of [dict keys $views]"
}
lassign [dict get $views $corner] cell_view macro_view

# the corner's views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_$macro_view.lib
}
read_def $::env(RESET_TREE_DEF)
set block [ord::get_db_block]

# Clock gates whose enable is tied low in the netlist hold the spare flops behind them without
# a functional clock, so their reset pins would have no recovery or removal check. The timer
# ignores a gate's test enable, so these gates are opened by case analysis once the constraints
# are read, and the flops are checked against the clock they get in shift and after a metal
# change ties the enable high. The enables are read before the constraints, so that only a tie
# counts.
set held_gates {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set enable [get_pins -quiet [$inst getName]/GATE]
  if { [llength $enable] == 1 && ![catch { sta::pin_sim_logic_value $enable } value] && $value eq "0" } {
    lappend held_gates $enable
  }
}

# The parasitics are read before the constraints, whose port budgets are measured on the tree,
# and again after them, so that the ports' loads reach the reduced nets.
read_spef $::env(RESET_TREE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESET_TREE_SDC)
read_spef $::env(RESET_TREE_SPEF)
suppress_message STA 1521
foreach enable $held_gates {
  set_case_analysis 1 $enable
}

proc sta_pin { iterm } {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if { [llength $pin] != 1 } {
    give_up "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# buffer, inverter or neither, by the function of the cell's one output
proc stage_of { inst } {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      lappend outputs $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] != 1 || [llength $outputs] != 1 || [[$inst getMaster] isBlock] } {
    return ""
  }
  set output [lindex $outputs 0]
  set port [get_lib_pins -quiet */[[$inst getMaster] getName]/[[$output getMTerm] getName]]
  if { [llength $port] != 1 } {
    return ""
  }
  set function [$port function]
  set input [[[lindex $inputs 0] getMTerm] getName]
  if { $function eq $input } {
    return [list 0 [lindex $outputs 0]]
  } elseif { $function eq "!$input" } {
    return [list 1 [lindex $outputs 0]]
  }
  return ""
}

# sinks behind a net, each as {iterm depth inverted}, through buffers and inverters, with
# the router's antenna diodes left out
proc sinks_of { net depth inverted } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" } {
      continue
    }
    set stage [stage_of [$iterm getInst]]
    if { $stage eq "" } {
      lappend sinks [list $iterm $depth $inverted]
    } else {
      lassign $stage inverts output
      if { [$output getNet] ne "NULL" } {
        lappend sinks {*}[sinks_of [$output getNet] [expr { $depth + 1 }] [expr { $inverted ^ $inverts }]]
      }
    }
  }
  return $sinks
}

# Lanes by the index in the instance name, the spares as one group, and the logic that the
# lanes share (AHB slave, bridge, strobe registers and the reset synchronizer) as one group.
set shared_prefixes {u_ahb_slave. u_bridge_ahb. u_bridge_core. u_core_reset. strobe}
proc group_of { name } {
  if { [regexp {^g_lane\\?\[(\d+)\\?\]\.} $name -> lane] } {
    return "lane $lane"
  }
  if { [string match spare_* $name] || [string match clock_gate_spare_* $name] } {
    return spares
  }
  foreach prefix $::shared_prefixes {
    if { [string first $prefix $name] == 0 } {
      return shared
    }
  }
  return ""
}

# sources
# The core reset starts at the synchronizer's test-mode bypass, the first cell past buffers
# that the synchronizer's flops reach outside the synchronizer, scan inputs aside.
set bypass {}
foreach inst [$block getInsts] {
  if { ![string match {u_core_reset.*} [$inst getName]] || [$inst findITerm Q] eq "NULL" } {
    continue
  }
  foreach sink [sinks_of [[$inst findITerm Q] getNet] 0 0] {
    set load [[lindex $sink 0] getInst]
    if { ![string match {u_core_reset.*} [$load getName]] && \
      [lsearch -exact {SCD SCE} [[[lindex $sink 0] getMTerm] getName]] < 0 && [lsearch -exact $bypass $load] < 0 } {
      lappend bypass $load
    }
  }
}
if { [llength $bypass] != 1 } {
  give_up "the core reset synchronizer reaches [llength $bypass] cells, not one bypass"
}
set core_reset ""
foreach iterm [[lindex $bypass 0] getITerms] {
  if { [$iterm isOutputSignal] } {
    set core_reset [$iterm getNet]
  }
}
set sources [list "core reset" $core_reset]
foreach { title port } {"AHB reset" ahb_hresetn scan_en scan_en} {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    give_up "no port $port"
  }
  lappend sources $title [$bterm getNet]
}

# Every sink of a reset has a recovery check at slow and a removal check at fast. scan_en is
# held by case analysis in the functional constraints, so its slews are read with it lifted.
set report [open $::env(RESET_TREE_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "reset tree: $text"
}
say "$corner corner, [file tail $::env(RESET_TREE_DEF)] with [file tail $::env(RESET_TREE_SPEF)]"
say "depth counts the buffers and inverters from the source (the bypass cell or the port) to each sink"
if { [llength $held_gates] > 0 } {
  say "[llength $held_gates] clock gates with their enable tied low, opened for the spare flops behind them"
}
set check [expr { $corner eq "slow" ? "recovery" : "removal" }]
set failures 0
foreach { title net } $sources {
  set sinks [sinks_of $net 0 0]
  if { [llength $sinks] == 0 } {
    give_up "$title: no sink behind [$net getName]"
  }
  if { $title eq "scan_en" } {
    unset_case_analysis [get_ports scan_en]
  }
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink iterm depth inverted
    set name [[$iterm getInst] getName]
    set group [group_of $name]
    if { $group eq "" } {
      say "FAIL $title: sink $name/[[$iterm getMTerm] getName] belongs to no lane and no known group"
      incr failures
      continue
    }
    if { $inverted } {
      say "FAIL $title: sink $name/[[$iterm getMTerm] getName] is reached inverted"
      incr failures
    }
    set pin [sta_pin $iterm]
    set slew [get_property $pin slew_max]
    if { ![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6 } {
      give_up "$title: no slew at [get_full_name $pin] ($slew)"
    }
    set slack ""
    if { $title ne "scan_en" } {
      set slack [get_property $pin [expr { $corner eq "slow" ? "slack_max" : "slack_min" }]]
      if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
        give_up "$title: no $check check at [get_full_name $pin] ($slack)"
      }
    }
    if { ![dict exists $groups $group] } {
      dict set groups $group [dict create sinks 0 deepest $depth shallowest $depth slew $slew slack $slack]
    }
    set row [dict get $groups $group]
    dict incr row sinks
    dict set row deepest [expr { max([dict get $row deepest], $depth) }]
    dict set row shallowest [expr { min([dict get $row shallowest], $depth) }]
    dict set row slew [expr { max([dict get $row slew], $slew) }]
    if { $slack ne "" } {
      dict set row slack [expr { min([dict get $row slack], $slack) }]
    }
    dict set groups $group $row
  }
  if { $title eq "scan_en" } {
    set_case_analysis 0 [get_ports scan_en]
  }

  say ""
  say [format "%-10s %-8s %6s %10s %12s  %s" $title group sinks "depth max" "min" "worst slew, worst $check slack (ns)"]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set row [dict get $groups $group]
    set slack [dict get $row slack]
    set shown -
    if { $slack ne "" } {
      set shown [format %.3f $slack]
    }
    say [format "%-10s %-8s %6d %10d %12d  %.3f %s" $title $group [dict get $row sinks] [dict get $row deepest] \
      [dict get $row shallowest] [dict get $row slew] $shown]
    if { $slack ne "" && $slack < 0 } {
      say "FAIL $title: $check slack of $group is negative"
      incr failures
    }
  }
}

close $report
if { $failures > 0 } {
  puts "reset tree: $corner FAIL, $failures fault(s)"
  exit 1
}
puts "reset tree: $corner PASS"
