# run by openroad with CHECK_DESIGN, CHECK_NETLIST, CHECK_LEF, CHECK_LIBERTY (the timing views), CHECK_SDC (the
# constraints of each mode) and CHECK_DEF (the final layout) set

set failures 0

proc verdict { name ok detail } {
  puts [format "%s %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr ::failures
  }
}

foreach name {CHECK_DESIGN CHECK_NETLIST CHECK_LEF CHECK_LIBERTY CHECK_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL check: $name is not set"
    exit 1
  }
  if { $name eq "CHECK_DESIGN" } {
    continue
  }
  foreach path $::env($name) {
    if { ![file exists $path] } {
      puts "FAIL check: $path does not exist"
      exit 1
    }
  }
}

# ports of the final netlist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $memories/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $memories/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_verilog $::env(CHECK_NETLIST)
set design $::env(CHECK_DESIGN)
link_design $design

set ports [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
}
verdict netlist [expr { [dict size $ports] > 0 }] "[dict size $ports] ports in $::env(CHECK_NETLIST)"

# abstract: every port as a pin with shapes, supply pins on TopMetal1
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster $design]
if { $master eq "NULL" } {
  verdict lef 0 "no macro $design in $::env(CHECK_LEF)"
  exit 1
}

proc pin_layers { mterm } {
  set layers [dict create]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" } {
        dict incr layers [$layer getName]
      }
    }
  }
  return $layers
}

set missing {}
set wrong_direction {}
set bare {}
set signal_layers [dict create]
dict for {name direction} $ports {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    lappend missing $name
    continue
  }
  if { [string tolower [$mterm getIoType]] ne $direction } {
    lappend wrong_direction $name
  }
  set layers [pin_layers $mterm]
  if { ![dict size $layers] } {
    lappend bare $name
  }
  dict for {layer count} $layers {
    dict incr signal_layers $layer
  }
}
set extra {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]] } {
    lappend extra [$mterm getName]
  }
}
verdict "lef pins" [expr { ![llength $missing] && ![llength $extra] }] \
  "[dict size $ports] ports, missing [llength $missing] {[lrange $missing 0 4]}, extra [llength $extra] {[lrange $extra 0 4]}"
verdict "lef directions" [expr { ![llength $wrong_direction] }] "[llength $wrong_direction] differ {[lrange $wrong_direction 0 4]}"
verdict "lef pin layers" [expr { ![llength $bare] }] "[llength $bare] pins without shapes {[lrange $bare 0 4]}, shapes by layer {$signal_layers}"

foreach {name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    verdict "lef $name" 0 "no pin"
    continue
  }
  set layers [pin_layers $mterm]
  verdict "lef $name" [expr { [$mterm getSigType] eq $use && [dict keys $layers] eq "TopMetal1" }] \
    "use [$mterm getSigType], shapes by layer {$layers}"
}
puts [format "lef size: %.2f x %.2f um" [expr { [$master getWidth] / 1000.0 }] [expr { [$master getHeight] / 1000.0 }]]

# obstructions: Metal1 to Metal5 closed over the outline but for the keep-out and a
# spacing's clearance around each pin, no obstruction in the keep-out or at a pin
source [file join [file dirname [info script]] rectangles.tcl]

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlapping { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0 }]
}

proc microns { rect } {
  return [lmap value $rect { format %.3f [expr { double($value) / [[ord::get_db] getDbuPerMicron] }] }]
}

# keep-out as the final DEF holds it: its routing blockage at the die's south-east corner
if { ![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)] } {
  puts "FAIL check: CHECK_DEF is not set or names no file"
  exit 1
}
set handle [open $::env(CHECK_DEF)]
set def_text [read $handle]
close $handle
set dbu [[ord::get_db] getDbuPerMicron]
if { ![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $def_text -> def_units]
  || ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def_text -> die_x0 die_y0 die_x1 die_y1] } {
  puts "FAIL check: no units or die area in $::env(CHECK_DEF)"
  exit 1
}
set scale [expr { double($dbu) / $def_units }]
set die [lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] { expr { round($value * $scale) } }]
set keepout {}
foreach { - layer x0 y0 x1 y1 } [regexp -all -inline \
  {\n\s*- LAYER (\w+)[^\n]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $def_text] {
  set rect [lmap value [list $x0 $y0 $x1 $y1] { expr { round($value * $scale) } }]
  if { [lindex $rect 2] == [lindex $die 2] && [lindex $rect 1] == [lindex $die 1] } {
    set keepout $rect
  }
}
if { $keepout eq "" } {
  puts "FAIL check: no routing blockage at the die's south-east corner in $::env(CHECK_DEF)"
  exit 1
}
verdict "lef outline" [expr { [$master getWidth] == [lindex $die 2] - [lindex $die 0]
  && [$master getHeight] == [lindex $die 3] - [lindex $die 1] }] \
  "abstract [microns [list 0 0 [$master getWidth] [$master getHeight]]], die [microns $die], keep-out [microns $keepout]"

set obstructions [dict create]
foreach box [$master getObstructions] {
  if { [$box getTechLayer] ne "NULL" } {
    dict lappend obstructions [[$box getTechLayer] getName] [box_list $box]
  }
}
set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] ne "NULL" } {
        dict lappend pin_shapes [[$box getTechLayer] getName] [list [$mterm getName] [box_list $box]]
      }
    }
  }
}

set tech [[ord::get_db] getTech]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set spacing [[$tech findLayer $name] getSpacing]
  set open [subtract [list [list 0 0 [$master getWidth] [$master getHeight]]] $keepout]
  set cuts 0
  if { [dict exists $pin_shapes $name] } {
    foreach pin [dict get $pin_shapes $name] {
      set open [subtract $open [grown [lindex $pin 1] $spacing]]
      incr cuts
    }
  }
  set rects [expr { [dict exists $obstructions $name] ? [dict get $obstructions $name] : {} }]
  foreach rect $rects {
    set open [subtract $open $rect]
  }
  set area 0.0
  foreach rect $open {
    lassign $rect x0 y0 x1 y1
    set area [expr { $area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu }]
  }
  verdict "lef $name cover" [expr { [llength $open] == 0 }] [format \
    "%d obstructions, %d pin clearances of %.2f um, %.3f um2 open outside them in %d pieces %s" \
    [llength $rects] $cuts [expr { double($spacing) / $dbu }] $area [llength $open] \
    [lmap rect [lrange $open 0 2] { microns $rect }]]
}

set in_keepout {}
set at_pins {}
dict for { name rects } $obstructions {
  set layer [$tech findLayer $name]
  foreach rect $rects {
    if { [overlapping $rect $keepout] } {
      lappend in_keepout "$name [microns $rect]"
    }
  }
  if { [$layer getType] ne "ROUTING" || ![dict exists $pin_shapes $name] } {
    continue
  }
  foreach pin [dict get $pin_shapes $name] {
    set zone [grown [lindex $pin 1] [$layer getSpacing]]
    foreach rect $rects {
      if { [overlapping $rect $zone] } {
        lappend at_pins "[lindex $pin 0] on $name"
        break
      }
    }
  }
}
verdict "lef keep-out open" [expr { [llength $in_keepout] == 0 }] \
  "[llength $in_keepout] obstructions in it [lrange $in_keepout 0 3]"
verdict "lef pins reachable" [expr { [llength $at_pins] == 0 }] \
  "[llength $at_pins] pin shapes with an obstruction within their layer's spacing [lrange $at_pins 0 4]"

# timing views: the same ports, and a clock-to-output arc on every output
foreach path $::env(CHECK_LIBERTY) {
  set name [file rootname [file tail $path]]
  if { [catch { read_liberty $path } message] } {
    verdict "liberty $name" 0 "read_liberty: $message"
    continue
  }
  set library [sta::find_liberty $name]
  if { $library eq "NULL" } {
    verdict "liberty $name" 0 "no library named $name"
    continue
  }
  set cell [$library find_liberty_cell $design]
  if { $cell eq "NULL" } {
    verdict "liberty $name" 0 "no cell $design"
    continue
  }

  set found [dict create]
  foreach port [get_lib_pins $name/$design/*] {
    if { ![$port is_bus] } {
      dict set found [$port name] [get_property $port direction]
    }
  }
  set missing {}
  set wrong_direction {}
  dict for {port direction} $ports {
    if { ![dict exists $found $port] } {
      lappend missing $port
    } elseif { [dict get $found $port] ne $direction } {
      lappend wrong_direction $port
    }
  }
  set extra [lmap port [dict keys $found] { if { [dict exists $ports $port] } continue; set port }]
  verdict "liberty $name ports" [expr { ![llength $missing] && ![llength $extra] && ![llength $wrong_direction] }] \
    "[dict size $found] ports, missing [llength $missing] {[lrange $missing 0 4]}, extra [llength $extra], direction [llength $wrong_direction]"

  set launched [dict create]
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set to [$arcs to]
    if { $from ne "NULL" && $to ne "NULL" && [$arcs role] eq "Reg Clk to Q" } {
      dict set launched [$to name] [$from name]
    }
  }
  set outputs [dict keys [dict filter $ports value output]]
  set unlaunched [lmap port $outputs { if { [dict exists $launched $port] } continue; set port }]
  set tone [lsearch -all -inline [dict keys $launched] tone_*]
  verdict "liberty $name clock to output" [expr { [llength $tone] && ![llength $unlaunched] }] \
    "[llength $outputs] outputs, [llength $tone] tone outputs with one (tone_valid\[0\] from [expr { [dict exists $launched tone_valid\[0\]] ? [dict get $launched tone_valid\[0\]] : "none" }]), without one: [llength $unlaunched] {[lrange $unlaunched 0 4]}"
}

# hand-off constraints, each mode in a session of its own
foreach path $::env(CHECK_SDC) {
  set ::env(CHECK_SDC_FILE) $path
  set failed [catch { exec [info nameofexecutable] -no_init -exit \
    [file join [file dirname [info script]] check_handoff_sdc.tcl] 2>@1 } output]
  set verdicts [regexp -all -inline -line {^(?:PASS|FAIL) .*$} $output]
  foreach line $verdicts {
    puts $line
    if { [string match FAIL* $line] } {
      incr failures
    }
  }
  if { ![llength $verdicts] || ($failed && ![llength [lsearch -all $verdicts FAIL*]]) } {
    verdict "sdc [file tail $path]" 0 "the check's session ended without a verdict: [lrange [split $output \n] end-3 end]"
  }
}

if { $failures } {
  puts "views check: $failures failed"
  exit 1
}
puts "views check: all passed"
