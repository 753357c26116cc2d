# run by openroad with LOOPS_DEF, LOOPS_SDC, LOOPS_REPORT and the loops' registers set; LOOPS_SPEF names
# the layout's parasitics, and without it wires are estimated from the placement and clocks are ideal
proc give_up { text } {
  puts "loops: FAIL, $text"
  exit 1
}

set loops {packing PACKING rs RS}
set names {LOOPS_DEF LOOPS_SDC LOOPS_REPORT}
foreach { loop key } $loops {
  lappend names LOOPS_${key}_FROM LOOPS_${key}_TO
}
foreach name $names {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    give_up "$name is not set"
  }
}
set spef ""
if { [info exists ::env(LOOPS_SPEF)] } {
  set spef [string trim $::env(LOOPS_SPEF)]
}
foreach path [concat $::env(LOOPS_DEF) $::env(LOOPS_SDC) $spef] {
  if { ![file readable $path] } {
    give_up "no file $path"
  }
}

# slow corner views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set corner slow_1p08V_125C
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_$corner.lib
}
if { [catch { read_def $::env(LOOPS_DEF) } message] } {
  give_up "read_def $::env(LOOPS_DEF): $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  give_up "no design in $::env(LOOPS_DEF)"
}

# Each loop's registers are named by lane-relative patterns (unit.register, the bit and the
# synthesis suffix left off), and a path counts only from and to registers of one lane.
set starts [dict create]
set ends [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm CLK] eq "NULL" || [$inst findITerm D] eq "NULL" } {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if { ![regexp {^g_lane\[(\d+)\]\.u_lane\.([^\[$]+)} $name -> lane register] } {
    continue
  }
  foreach { loop key } $loops {
    foreach pattern $::env(LOOPS_${key}_FROM) {
      if { [string match $pattern $register] } {
        dict lappend starts "$loop $lane" [sta::find_pin [$inst getName]/CLK]
        break
      }
    }
    foreach pattern $::env(LOOPS_${key}_TO) {
      if { [string match $pattern $register] } {
        dict lappend ends "$loop $lane" [sta::find_pin [$inst getName]/D]
        break
      }
    }
  }
}

set lanes {}
foreach key [concat [dict keys $starts] [dict keys $ends]] {
  lappend lanes [lindex $key 1]
}
set lanes [lsort -unique -integer $lanes]
if { [llength $lanes] == 0 } {
  give_up "no register of either loop in $::env(LOOPS_DEF)"
}
foreach { loop key } $loops {
  foreach lane $lanes {
    if { ![dict exists $starts "$loop $lane"] } {
      give_up "lane $lane has no $loop start register for the patterns $::env(LOOPS_${key}_FROM)"
    }
    if { ![dict exists $ends "$loop $lane"] } {
      give_up "lane $lane has no $loop end register for the patterns $::env(LOOPS_${key}_TO)"
    }
  }
}

# constraints and wires
if { $spef ne "" } {
  # The port budgets are measured on the tree, so the parasitics are read before the constraints
  # and again after them, when the ports' loads reach the reduced nets.
  if { [catch { read_spef $spef } message] } {
    give_up "read_spef $spef: $message"
  }
  set ::clock_tree_built 1
  read_sdc $::env(LOOPS_SDC)
  read_spef $spef
  set wires "extracted wires from $spef, clocks propagated"
} else {
  set ::clock_tree_built 0
  read_sdc $::env(LOOPS_SDC)
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "wires estimated from the placement, clocks ideal"
}
suppress_message STA 1521
suppress_message STA 1010

set report [open $::env(LOOPS_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "loops: $text"
}
say "layout $::env(LOOPS_DEF), $wires"
say "constraints $::env(LOOPS_SDC), corner $corner"
foreach { loop key } $loops {
  say "$loop loop from $::env(LOOPS_${key}_FROM) to $::env(LOOPS_${key}_TO)"
  foreach lane $lanes {
    say [format "  lane %d: %d start and %d end registers" $lane [llength [dict get $starts "$loop $lane"]] \
      [llength [dict get $ends "$loop $lane"]]]
  }
}
say ""
say [format "%-8s %4s %5s  %-15s %9s  %s" loop lane check corner "slack ns" "start and end"]

set paths_file [file rootname $::env(LOOPS_REPORT)].paths
set paths_out [open $paths_file w]
close $paths_out
set missing 0
foreach { loop key } $loops {
  foreach lane $lanes {
    set from [dict get $starts "$loop $lane"]
    set to [dict get $ends "$loop $lane"]
    foreach { delay check } {max setup min hold} {
      set worst ""
      foreach path [find_timing_paths -path_delay $delay -from $from -to $to -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      if { $worst eq "" } {
        say [format "%-8s %4d %5s  %-15s %9s  no path from %d to %d registers" $loop $lane $check $corner \
          FAIL [llength $from] [llength $to]]
        incr missing
        continue
      }
      lassign $worst slack start end
      say [format "%-8s %4d %5s  %-15s %+9.3f  %s to %s" $loop $lane $check $corner $slack $start $end]
      report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $paths_file
    }
  }
}
say ""
if { $missing > 0 } {
  say "FAIL, $missing of [expr { [llength $lanes] * 4 }] loop checks found no path"
} else {
  say "listed, [llength $lanes] lanes, setup and hold of both loops"
}
close $report
exit [expr { $missing > 0 }]
