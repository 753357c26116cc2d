# run by openroad with SCAN_DESIGN, SCAN_DEF, SCAN_SPEF, SCAN_SDC (the shift constraints), SCAN_CORNER (slow or fast)
# and SCAN_REPORT set
proc give_up { text } {
  puts "scan enable: FAIL, $text"
  exit 1
}

foreach name {SCAN_DESIGN SCAN_DEF SCAN_SPEF SCAN_SDC SCAN_CORNER SCAN_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
foreach name {SCAN_DEF SCAN_SPEF SCAN_SDC} {
  if { ![file readable $::env($name)] } {
    give_up "no file $::env($name)"
  }
}
set corner $::env(SCAN_CORNER)
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if { ![dict exists $views $corner] } {
  give_up "SCAN_CORNER is $corner, not one of [dict keys $views]"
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
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
if { [$block getName] ne $::env(SCAN_DESIGN) } {
  give_up "$::env(SCAN_DEF) holds [$block getName], not $::env(SCAN_DESIGN)"
}

# Clock gates whose enable is tied low in the netlist (the spare flops' region gates), read before
# the constraints so that no case analysis counts. The timer takes a gate's output as CLK and GATE
# and ignores SCE, so scan_en never opens these gates and their flops would get no clock at all.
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
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_SDC)
read_spef $::env(SCAN_SPEF)

# Shift mode holds scan_en at 1, so nothing behind it is timed. Lifting that case analysis, and
# nothing else, times each change of scan_en at the scan flops and clock gates against the shift
# clocks, from the input delay that the shift constraints give it.
unset_case_analysis [get_ports scan_en]

# Shift holds those gates open through SCE, so they are opened here on their enable instead.
suppress_message STA 1521
foreach enable $held_gates {
  set_case_analysis 1 $enable
}

# scan flops and clock gates, with their test enable pins
set flops 0
set gates 0
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr flops
  } elseif { [string match sg13g2_*lgcp* $master] } {
    incr gates
  } else {
    continue
  }
  if { [$inst findITerm SCE] ne "NULL" } {
    lappend enables [get_pins -quiet [$inst getName]/SCE]
  }
}
if { $flops + $gates == 0 } {
  give_up "no scan flop or clock gate in $::env(SCAN_DEF)"
}

set report [open $::env(SCAN_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "scan enable: $text"
}
say "$::env(SCAN_DESIGN) at $corner ($cell_view), $::env(SCAN_DEF) with $::env(SCAN_SPEF), constraints $::env(SCAN_SDC) with scan_en free"
say "[expr { $flops + $gates }] cells: $flops scan flops and $gates clock gates, [llength $enables] test enable pins"
if { [llength $held_gates] > 0 } {
  say "[llength $held_gates] clock gates with their enable tied low, opened as scan_en opens them in shift"
}

# worst setup and hold at each pin, from the port
set failures 0
set timed [dict create]
set counted [dict create]
set worst [dict create]
set port_arrival [dict create]
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -from [get_ports scan_en] -to $enables \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    set clock [get_name [get_property $end endpoint_clock]]
    set start [get_property [lindex [get_property $end points] 0] arrival]
    if { ![string is double -strict $slack] || ![string is double -strict $start] || $clock eq "" } {
      give_up "$check at $pin: slack '$slack', port arrival '$start', clock '$clock'"
    }
    dict set timed $check $pin 1
    dict incr counted "$check $clock"
    if { ![dict exists $worst $check $clock] || $slack < [lindex [dict get $worst $check $clock] 0] } {
      dict set worst $check $clock [list $slack $pin]
    }
    dict set port_arrival $check $start 1
  }
  set count [expr { [dict exists $timed $check] ? [dict size [dict get $timed $check]] : 0 }]
  set ok [expr { $count == $flops + $gates }]
  say [format "%s: %s, %d of %d pins timed" $check [expr { $ok ? "PASS" : "FAIL" }] $count [expr { $flops + $gates }]]
  if { !$ok } {
    incr failures
  }
}

foreach check {setup hold} {
  if { ![dict exists $worst $check] } {
    continue
  }
  foreach clock [lsort [dict keys [dict get $worst $check]]] {
    lassign [dict get $worst $check $clock] slack pin
    set ok [expr { $slack >= 0 }]
    if { !$ok } {
      incr failures
    }
    say [format "%s %s: %s, %d pins, worst slack %+.3f ns at %s" $check $clock [expr { $ok ? "PASS" : "FAIL" }] \
      [dict get $counted "$check $clock"] $slack $pin]
  }
}

# The window in which scan_en may change, after the rising edge of both clocks at their ports:
# from its earliest arrival less the hold slack to its latest arrival plus the setup slack.
if { [dict exists $worst setup] && [dict exists $worst hold] } {
  set least_setup [tcl::mathfunc::min {*}[lmap {clock entry} [dict get $worst setup] { lindex $entry 0 }]]
  set least_hold [tcl::mathfunc::min {*}[lmap {clock entry} [dict get $worst hold] { lindex $entry 0 }]]
  set latest [tcl::mathfunc::max {*}[dict keys [dict get $port_arrival setup]]]
  set earliest [tcl::mathfunc::min {*}[dict keys [dict get $port_arrival hold]]]
  say [format "scan_en at its port: latest %.3f ns, earliest %.3f ns after the clock edge; may change from %.3f to %.3f ns" \
    $latest $earliest [expr { $earliest - $least_hold }] [expr { $latest + $least_setup }]]
}

say [format "scan enable timing: %s, %d failed" [expr { $failures ? "FAIL" : "PASS" }] $failures]
close $report

# the worst path of each check in full
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -from [get_ports scan_en] -to $enables -group_path_count 1 \
    -fields {slew cap fanout} >> $::env(SCAN_REPORT)
}
exit [expr { $failures > 0 }]
