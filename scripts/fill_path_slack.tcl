# run by openroad with FILL_DEF, FILL_SDC and FILL_REPORT set; FILL_SPEF names the layout's
# parasitics (wires are estimated from the placement without it), FILL_CORNER is slow for
# setup (the default) or fast for hold, FILL_CHECK names the other check at a corner (hold
# at slow), FILL_LEAST_SLACK the slack wanted in ns (1.0 for setup and 0 for hold unless set), and
# FILL_LIVE=1 a layout whose tail-fill stage has put the enables at 1 already
proc give_up { text } {
  puts "fill path: FAIL, $text"
  exit 1
}

foreach name {FILL_DEF FILL_SDC FILL_REPORT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
set inputs [list $::env(FILL_DEF) $::env(FILL_SDC)]
if { [info exists ::env(FILL_SPEF)] && $::env(FILL_SPEF) ne "" } {
  lappend inputs $::env(FILL_SPEF)
}
foreach path $inputs {
  if { ![file readable $path] } {
    give_up "no file $path"
  }
}

set corner slow
if { [info exists ::env(FILL_CORNER)] && $::env(FILL_CORNER) ne "" } {
  set corner $::env(FILL_CORNER)
}
switch $corner {
  slow {
    set delay max
    set check setup
    set least_slack 1.0
    set cell_corner slow_1p08V_125C
    set macro_corner slow_1p08V_125C
  }
  fast {
    set delay min
    set check hold
    set least_slack 0.0
    set cell_corner fast_1p32V_m40C
    set macro_corner fast_1p32V_m55C
  }
  default {
    give_up "FILL_CORNER is $corner, not slow or fast"
  }
}
if { [info exists ::env(FILL_CHECK)] && $::env(FILL_CHECK) ne "" } {
  switch $::env(FILL_CHECK) {
    setup {
      set delay max
      set check setup
      set least_slack 1.0
    }
    hold {
      set delay min
      set check hold
      set least_slack 0.0
    }
    default {
      give_up "FILL_CHECK is $::env(FILL_CHECK), not setup or hold"
    }
  }
}
if { [info exists ::env(FILL_LEAST_SLACK)] && $::env(FILL_LEAST_SLACK) ne "" } {
  set least_slack $::env(FILL_LEAST_SLACK)
}
if { ![string is double -strict $least_slack] } {
  give_up "FILL_LEAST_SLACK is $least_slack, not a number"
}
set fill_bits 12

# views of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_$macro_corner.lib
}
read_def $::env(FILL_DEF)
set block [ord::get_db_block]

set report [open $::env(FILL_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "fill path: $text"
}

# cells by lane: fill scrambler flops, kept gates, selects and enable inverters, and the
# tone output register's bits
set lanes [dict create]
set flops [dict create]
set ends [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {^g_lane\[(\d+)\]\.u_lane\.(.*)$} $name -> lane local] } {
    continue
  }
  if { [string match u_fill.* $local] && [$inst findITerm CLK] ne "NULL" } {
    dict lappend flops $lane [get_pins [$inst getName]/CLK]
  } elseif { [regexp {^u_tail\.u_fill_gate_(\d+)\.u_cell$} $local -> bit] } {
    dict set lanes $lane gate $bit $inst
  } elseif { [regexp {^u_tail\.u_fill_mux_(\d+)\.u_cell$} $local -> bit] } {
    dict set lanes $lane mux $bit $inst
  } elseif { [regexp {^u_tail\.u_fill_enable_(\d+)\.u_cell$} $local -> bit] } {
    dict set lanes $lane enable $bit $inst
  } elseif { [string match u_tone_out.tone_bits* $local] && [$inst findITerm D] ne "NULL" } {
    dict lappend ends $lane [get_pins [$inst getName]/D]
  }
}
if { [dict size $lanes] == 0 } {
  give_up "no lane in $::env(FILL_DEF)"
}
dict for { lane parts } $lanes {
  foreach part {gate mux enable} {
    if { ![dict exists $parts $part] } {
      give_up "lane $lane has no fill $part cells"
    }
  }
  if { ![dict exists $flops $lane] || ![dict exists $ends $lane] } {
    give_up "lane $lane has no fill scrambler flops or no tone output register"
  }
  foreach part {gate mux} {
    if { [dict size [dict get $parts $part]] != $fill_bits } {
      give_up "lane $lane has [dict size [dict get $parts $part]] fill ${part}s, not $fill_bits"
    }
  }
}

proc fill_paths { lane bit } {
  global lanes flops ends delay
  set gate [dict get $lanes $lane gate $bit]
  set mux [dict get $lanes $lane mux $bit]
  return [find_timing_paths -path_delay $delay -from [dict get $flops $lane] \
    -through [get_pins [$gate getName]/A] -through [get_pins [$mux getName]/A0] \
    -to [dict get $ends $lane] -group_path_count 1000 -endpoint_path_count 1000 \
    -unique_paths_to_endpoint]
}

set ::clock_tree_built 1
read_sdc $::env(FILL_SDC)
source $platform/setRC.tcl
if { [info exists ::env(FILL_SPEF)] && $::env(FILL_SPEF) ne "" } {
  read_spef $::env(FILL_SPEF)
  set wires "extracted wires from $::env(FILL_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from the placement"
}
say "$check at the $corner corner of $::env(FILL_DEF), $wires"

# A layout with the tail-fill stage in it (FILL_LIVE=1) has its enables at 1 in metal already, so its fill
# paths are timed as they stand, and a path that the timer does not see fails. Otherwise the base must
# hold every fill path constant, and the what-if moves the enables.
set live_layout [expr { [info exists ::env(FILL_LIVE)] && $::env(FILL_LIVE) eq "1" }]
set failures 0
if { $live_layout } {
  say "stage: the fill enables are live in this layout's metal, so no enable is moved"
} else {

# base: the enable inverters sit on tie-high nets, so the timer holds every fill path constant
set live 0
foreach lane [lsort -integer [dict keys $lanes]] {
  for { set bit 0 } { $bit < $fill_bits } { incr bit } {
    incr live [llength [fill_paths $lane $bit]]
  }
}
if { $live == 0 } {
  say "base: no fill path is timed, since the fill enables are constant 0 and the timer sees the paths as constant"
} else {
  say "base: FAIL, $live fill paths are timed, so a fill enable is not constant 0 in the base"
  incr failures
}

# what-if: each enable inverter's input moves to the nearest tie-low net, as the respin does
# in metal, so the enables are 1
set ties {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sg13g2_tielo" } {
    lappend ties $inst
  }
}
if { [llength $ties] == 0 } {
  give_up "no tie-low cell to move the enables to"
}
dict for { lane parts } $lanes {
  dict for { index inverter } [dict get $parts enable] {
    set x [[$inverter getBBox] xMin]
    set y [[$inverter getBBox] yMin]
    set nearest ""
    foreach tie $ties {
      set distance [expr { abs([[$tie getBBox] xMin] - $x) + abs([[$tie getBBox] yMin] - $y) }]
      if { $nearest eq "" || $distance < $best } {
        set nearest $tie
        set best $distance
      }
    }
    set input [$inverter findITerm A]
    set old [[$input getNet] getName]
    set net [[$nearest findITerm L_LO] getNet]
    $input disconnect
    $input connect $net
    say [format "lane %d: enable %d inverter input moved from %s to %s, %.1f um away" $lane $index \
      $old [$net getName] [expr { double($best) / [$block getDbUnitsPerMicron] }]]
  }
}

}

set worst_of_all ""
foreach lane [lsort -integer [dict keys $lanes]] {
  set worst ""
  for { set bit 0 } { $bit < $fill_bits } { incr bit } {
    set paths [fill_paths $lane $bit]
    if { [llength $paths] == 0 } {
      say "lane $lane bit $bit: FAIL, no timed path through fill gate $bit and fill mux $bit"
      incr failures
      continue
    }
    set least ""
    set start ""
    set end ""
    foreach path $paths {
      set slack [get_property $path slack]
      if { $least eq "" || $slack < $least } {
        set least $slack
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
      }
    }
    set verdict [expr { $least >= $least_slack ? "PASS" : "FAIL" }]
    if { $verdict eq "FAIL" } {
      incr failures
    }
    say [format "lane %d bit %2d: %s, %3d paths, worst %.3f ns from %s to %s" $lane $bit $verdict \
      [llength $paths] $least $start $end]
    if { $worst eq "" || $least < [lindex $worst 0] } {
      set worst [list $least $bit]
    }
  }
  if { $worst ne "" } {
    dict set worst_of_all $lane $worst
  }
}

dict for { lane worst } $worst_of_all {
  say [format "lane %d: worst %.3f ns at bit %d, at least %.2f ns wanted" $lane {*}$worst $least_slack]
}
say [format "fill paths: %s, %d failed" [expr { $failures ? "FAIL" : "PASS" }] $failures]
close $report

# the worst path of each lane, in full
dict for { lane worst } $worst_of_all {
  set bit [lindex $worst 1]
  report_checks -path_delay $delay -from [dict get $flops $lane] \
    -through [get_pins [[dict get $lanes $lane gate $bit] getName]/A] \
    -through [get_pins [[dict get $lanes $lane mux $bit] getName]/A0] \
    -to [dict get $ends $lane] -fields {slew cap fanout} >> $::env(FILL_REPORT)
}
exit [expr { $failures > 0 }]
