# run by openroad with CHECK_DEF, a placed DEF, and CHECK_SETTINGS, the flow's settings
# as "NAME: value" lines

set failures 0

proc verdict { name ok detail } {
  puts [format "%s %s: %s" [expr { $ok ? "PASS" : "FAIL" }] $name $detail]
  if { !$ok } {
    incr ::failures
  }
}

proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDefUnits] }]
}

proc overlaps { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 }]
}

proc covers { box x0 y0 x1 y1 } {
  return [expr { [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1 }]
}

proc fail_and_exit { message } {
  puts "FAIL check: $message"
  puts "floorplan check: could not run"
  exit 1
}

foreach name {CHECK_DEF CHECK_SETTINGS} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    fail_and_exit "$name is not set or names no file"
  }
}

set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^([A-Z_0-9]+): ?(.*)$} $line -> key value] } {
    dict set settings $key [string trim $value]
  } elseif { [string trim $line] != "" } {
    close $handle
    fail_and_exit "unread line in $::env(CHECK_SETTINGS): $line"
  }
}
close $handle

if { [catch {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $memories/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
  read_lef $memories/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
  read_lef $memories/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
  read_lef $memories/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
  read_def $::env(CHECK_DEF)
} message] } {
  fail_and_exit $message
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set units [$block getDefUnits]

# keep-out target: the core's south-east corner, a fifth of its width by a quarter of its
# height, out to the die's edges
set keepout_left [expr { [$core xMax] - [$core dx] / 5 }]
set keepout_top [expr { [$core yMin] + [$core dy] / 4 }]
set keepout [list $keepout_left [$die yMin] [$die xMax] $keepout_top]

# utilization over the core less the keep-out
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set keepout_in_core [expr { [um [expr { [$core xMax] - $keepout_left }]]
  * [um [expr { $keepout_top - [$core yMin] }]] }]
set free_core [expr { [um [$core dx]] * [um [$core dy]] - $keepout_in_core }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $free_core }]
set target 52.0
set tolerance 2.5
verdict utilization [expr { abs($utilization - $target) <= $tolerance }] [format \
  "%.1f%% of the core less the keep-out (cells %.0f um2, macros %.0f um2, %.0f um2 free), target %.0f +- %.1f" \
  $utilization $cell_area $macro_area $free_core $target $tolerance]
verdict placed [expr { $unplaced == 0 }] "$unplaced instances unplaced"
if { [catch { check_placement } message] } {
  verdict legal 0 $message
} else {
  verdict legal 1 "check_placement finds no overlap or cell off its rows"
}

set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != $type } {
        lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supplies [expr { [llength $unpowered] == 0 }] \
  "[llength $unpowered] supply pins off their net [lrange $unpowered 0 3]"

set width [um [$die dx]]
set height [um [$die dy]]
verdict outline [expr { abs($height / $width - 1.6) < 0.01 }] \
  [format "die %.2f x %.2f um, %.3f times as tall as wide; core %.2f x %.2f um" \
  $width $height [expr { $height / $width }] [um [$core dx]] [um [$core dy]]]

# keep-out: no cell, row, supply wire or pin in it, and blockages over all of it
set intruders {}
foreach inst [$block getInsts] {
  if { [overlaps [$inst getBBox] {*}$keepout] } {
    lappend intruders [$inst getName]
  }
}
verdict keepout_cells [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] instances in it [lrange $intruders 0 4]"

set rows 0
foreach row [$block getRows] {
  if { [overlaps [$row getBBox] {*}$keepout] } {
    incr rows
  }
}
verdict keepout_rows [expr { $rows == 0 }] "$rows rows reach into it"

set placement_cover 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [covers [$blockage getBBox] {*}$keepout] } {
    set placement_cover 1
  }
}
verdict keepout_placement_blockage $placement_cover "a hard placement blockage covers it"

set open_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] == $layer && [covers $box {*}$keepout] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend open_layers [$layer getName]
  }
}
verdict keepout_routing_blockage [expr { [llength $open_layers] == 0 }] \
  "layers without an obstruction over it: [expr { [llength $open_layers] ? $open_layers : "none" }]"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [overlaps $box {*}$keepout] } {
        incr shapes
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [overlaps $box {*}$keepout] } {
          incr shapes
        }
      }
    }
  }
}
verdict keepout_wires [expr { $shapes == 0 }] "$shapes supply wires or pins in it"

# lanes: macros by master, lane index and table index from the names
set lanes [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![regexp {lane\D*(\d+)} $name -> lane] } {
    verdict macro_name 0 "$name names no lane"
    continue
  }
  if { [string match RM_IHPSG13_2P_* $master] || [string match RM_IHPSG13_1P_512x32_* $master] } {
    dict set lanes $lane dfb $inst
  } elseif { [regexp {.*table\D*(\d+)} $name -> table] } {
    dict set lanes $lane table_$table $inst
  } elseif { [string match RM_IHPSG13_1P_1024x64_* $master] } {
    dict set lanes $lane table $inst
  } else {
    verdict macro_name 0 "$name is neither a DFB nor a table"
  }
}
set lane_count [dict size $lanes]
verdict macros [expr { $lane_count >= 3 && $lane_count <= 4 }] "$lane_count lanes of macros"

# Each macro has its pins on its lower edge (R0) or, mirrored, on its upper edge (MX), a
# pin channel of 60 um there and a halo of 10 um elsewhere, or abuts the core's edge.
set macros {}
foreach { lane roles } $lanes {
  set wanted [expr { [dict exists $roles table] ? {dfb table} : {dfb table_0 table_1} }]
  foreach role $wanted {
    if { ![dict exists $roles $role] } {
      verdict macro_roles 0 "lane $lane has no $role"
      continue
    }
    lappend macros [dict get $roles $role]
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if { $orientation ni {R0 MX} } {
    verdict macro_orientation 0 "$name is $orientation, so its pins do not face a channel"
    continue
  }
  set inside [covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  verdict macro_inside $inside "$name within the core"
  set pin_side [expr { $orientation == "R0" ? "south" : "north" }]
  set least_gap(north) 1e9
  set least_gap(south) 1e9
  set least_gap(side) 1e9
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set near [$other getBBox]
    set x_gap [expr { max([$near xMin] - [$box xMax], [$box xMin] - [$near xMax]) }]
    set y_gap [expr { max([$near yMin] - [$box yMax], [$box yMin] - [$near yMax]) }]
    if { $x_gap < 0 && $y_gap < 0 } {
      verdict macro_overlap 0 "$name overlaps [$other getName]"
    } elseif { $x_gap < 0 } {
      set side [expr { [$near yMin] >= [$box yMax] ? "north" : "south" }]
      set least_gap($side) [expr { min($least_gap($side), $y_gap) }]
    } elseif { $y_gap < 0 } {
      set least_gap(side) [expr { min($least_gap(side), $x_gap) }]
    }
  }
  set edge(north) [expr { [$core yMax] - [$box yMax] }]
  set edge(south) [expr { [$box yMin] - [$core yMin] }]
  set plain_side [expr { $pin_side == "north" ? "south" : "north" }]
  set channel [expr { min($least_gap($pin_side), $edge($pin_side)) }]
  verdict macro_pin_channel [expr { $channel >= 60 * $units }] \
    [format "%s (%s) pins face %s, channel %.1f um" $name $orientation $pin_side [um $channel]]
  # rows for the DOUT registers in the pin channel, along at least half the macro
  if { $pin_side == "north" } {
    set band [list [$box yMax] [expr { [$box yMax] + 60 * $units }]]
  } else {
    set band [list [expr { [$box yMin] - 60 * $units }] [$box yMin]]
  }
  set row_length 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [lindex $band 0] && [$row_box yMax] <= [lindex $band 1] } {
      set overlap [expr { min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin]) }]
      set row_length [expr { $row_length + max(0, $overlap) }]
    }
  }
  set row_count [expr { double($row_length) / [$box getDX] }]
  verdict macro_channel_rows [expr { $row_count >= 0.5 }] \
    [format "%s: rows in its pin channel %.1f times its width" $name $row_count]

  set plain [expr { min($least_gap($plain_side), $edge($plain_side) == 0 ? 1e9 : $edge($plain_side)) }]
  set beside $least_gap(side)
  verdict macro_halo [expr { $plain >= 10 * $units && $beside >= 10 * $units }] \
    [format "%s %s %s, %s beside" $name \
    [expr { $edge($plain_side) == 0 ? "flush with the core" : [format "halo %.1f um" [um $plain]] }] \
    $plain_side [expr { $beside > 1e8 ? "no macro" : [format "%.1f um" [um $beside]] }]]
}

# lane arrangement in a row: the DFB west of the table, both at the strip's bottom with pins up
foreach { lane roles } $lanes {
  if { [llength [dict keys $roles]] != 2 || ![dict exists $roles table] } {
    continue
  }
  set dfb [dict get $roles dfb]
  set table [dict get $roles table]
  set found [list [$dfb getOrient] [$table getOrient]]
  set in_row [expr { [[$dfb getBBox] yMin] == [[$table getBBox] yMin] && [[$dfb getBBox] xMax] < [[$table getBBox] xMin] }]
  verdict lane_orientation [expr { $found == {MX MX} && $in_row }] \
    "lane $lane in a row: DFB, table $found, wanted MX MX, DFB west of the table on one bottom [expr { $in_row ? "yes" : "no" }]"
}

# lane arrangement: DFB pins up, table B pins down, and table A facing table B where
# they are stacked, down where they lie side by side
foreach { lane roles } $lanes {
  if { [llength [dict keys $roles]] != 3 } {
    continue
  }
  set dfb [dict get $roles dfb]
  set table_0 [dict get $roles table_0]
  set table_1 [dict get $roles table_1]
  set stacked [expr { [[$table_0 getBBox] yMax] <= [[$table_1 getBBox] yMin] }]
  set expected [list MX [expr { $stacked ? "MX" : "R0" }] R0]
  set found [list [$dfb getOrient] [$table_0 getOrient] [$table_1 getOrient]]
  verdict lane_orientation [expr { $found == $expected }] \
    "lane $lane [expr { $stacked ? "stacked" : "side by side" }]: DFB, table A, table B $found, wanted $expected"
  if { $lane == 0 || $lane_count == 3 } {
    verdict lane_stacked $stacked "lane $lane stacked"
  }
}

# lane strips from the macros: lane i runs from its lowest macro to lane i+1's, the last
# one to its highest macro and the pin channel above that
set strip_bottom [dict create]
set strip_top [dict create]
foreach { lane roles } $lanes {
  set low 1e12
  set high 0
  dict for { role inst } $roles {
    set low [expr { min($low, [[$inst getBBox] yMin]) }]
    set high [expr { max($high, [[$inst getBBox] yMax]) }]
  }
  dict set strip_bottom $lane [expr { $lane == 0 ? [$die yMin] : $low }]
  dict set strip_top $lane $high
  dict for { role inst } $roles {
    if { [[$inst getBBox] yMax] == $high && [$inst getOrient] == "MX" } {
      dict set strip_top $lane [expr { $high + 60 * $units }]
    }
  }
}
foreach lane [dict keys $strip_bottom] {
  if { [dict exists $strip_bottom [expr { $lane + 1 }]] } {
    dict set strip_top $lane [dict get $strip_bottom [expr { $lane + 1 }]]
  }
}

# pins: side, layer and, for the lane links, the lane's strip
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if { [llength $boxes] == 0 } {
    lappend misplaced "$name has no pin"
    continue
  }
  incr checked
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    foreach box $boxes {
      if { [[$box getTechLayer] getName] != "TopMetal1" } {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  if { [regexp {^dtu_} $name] } {
    set side west
  } elseif { [regexp {^tone_} $name] } {
    set side east
  } else {
    set side north
  }
  set at(west) [expr { [$box xMin] == [$die xMin] }]
  set at(east) [expr { [$box xMax] == [$die xMax] }]
  set at(north) [expr { [$box yMax] == [$die yMax] }]
  set want_layer [expr { $side == "north" ? "Metal4" : "Metal3" }]
  if { !$at($side) } {
    lappend misplaced "$name not on the $side edge"
  }
  if { $layer != $want_layer } {
    lappend misplaced "$name on $layer, not $want_layer"
  }
  if { $side == "east" && [$box yMin] < $keepout_top } {
    lappend misplaced "$name beside the keep-out"
  }
  if { $side != "north" && [regexp {\[(\d+)\]$} $name -> bit] } {
    set field [regexp -inline {^[a-z_]+} $name]
    set bus_width 0
    foreach other [$block getBTerms] {
      if { [regexp "^$field\\\[\[0-9\]+\\\]$" [$other getName]] } {
        incr bus_width
      }
    }
    set lane [expr { $bit / ($bus_width / $lane_count) }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $y < [dict get $strip_bottom $lane] || $y > [dict get $strip_top $lane] } {
      lappend misplaced [format "%s of lane %d at %.1f um, outside its strip %.1f to %.1f um" \
        $name $lane [um $y] [um [dict get $strip_bottom $lane]] [um [dict get $strip_top $lane]]]
    }
  }
}
verdict pins [expr { [llength $misplaced] == 0 }] \
  "$checked ports, [llength $misplaced] misplaced [lrange $misplaced 0 5]"

# routing layers: the flow's settings and the wires so far
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![dict exists $settings $key] } {
    fail_and_exit "no $key in $::env(CHECK_SETTINGS)"
  }
}
set low [lsearch $layer_order [dict get $settings MIN_ROUTING_LAYER]]
set high [lsearch $layer_order [dict get $settings MAX_ROUTING_LAYER]]
verdict routing_layers [expr { $low >= 0 && $high >= $low && $high <= 4 }] \
  "signals on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], limit Metal1 to Metal5"

# Signal wires are read from the DEF's NETS section, which holds none before routing.
set handle [open $::env(CHECK_DEF)]
set text [read $handle]
close $handle
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
if { $nets_start < 0 || $nets_end < 0 } {
  fail_and_exit "no NETS section in $::env(CHECK_DEF)"
}
set nets_text [string range $text $nets_start $nets_end]
set high_wires [regexp -all {(ROUTED|NEW) (TopMetal1|TopMetal2) } $nets_text]
set routed [regexp -all {(ROUTED|NEW) Metal[1-5] } $nets_text]
verdict signal_wires [expr { $high_wires == 0 }] \
  "$high_wires signal wire segments above Metal5, $routed on Metal1 to Metal5"

# kept cells: the wrappers' library cells, expected from the RTL as elaborated from the top
# down, since a cell that the layout flow removed can't be told from the DEF alone
proc rtl_text { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text "" text
  return $text
}

proc rtl_value { value parameters } {
  if { [string is integer -strict $value] } {
    return $value
  }
  if { [dict exists $parameters $value] } {
    return [dict get $parameters $value]
  }
  fail_and_exit "RTL value $value is neither a number nor a known parameter"
}

# instances of a module as {type name scopes overrides}, where scopes lists the generate
# loops around it as {label count}
proc rtl_instances { text modules parameters } {
  set loops {}
  foreach { match bound_range begin_range label_range } [regexp -all -inline -indices \
    {for\s*\(\s*genvar\s+\w+\s*=\s*0\s*;\s*\w+\s*<\s*(\w+)\s*;[^)]*\)\s*(begin)\s*:\s*(\w+)} $text] {
    set bound [string range $text {*}$bound_range]
    set label [string range $text {*}$label_range]
    set position [lindex $begin_range 0]
    set finish [string length $text]
    set depth 0
    foreach word [regexp -all -inline -indices {\m(?:begin|end)\M} [string range $text $position end]] {
      set first [expr { $position + [lindex $word 0] }]
      incr depth [expr { [string index $text $first] eq "b" ? 1 : -1 }]
      if { $depth == 0 } {
        set finish $first
        break
      }
    }
    lappend loops [list [lindex $match 0] $finish $label [rtl_value $bound $parameters]]
  }

  set instances {}
  foreach { match type_range override_range name_range } [regexp -all -inline -indices \
    {\m(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $text] {
    set type [string range $text {*}$type_range]
    if { ![dict exists $modules $type] } {
      continue
    }
    set overrides {}
    if { [lindex $override_range 0] >= 0 } {
      foreach { - key value } [regexp -all -inline {\.(\w+)\s*\(\s*(\w+)\s*\)} \
        [string range $text {*}$override_range]] {
        dict set overrides $key [rtl_value $value $parameters]
      }
    }
    set scopes {}
    foreach loop $loops {
      lassign $loop start finish label count
      if { [lindex $match 0] > $start && [lindex $match 0] < $finish } {
        lappend scopes [list $label $count]
      }
    }
    lappend instances [list $type [string range $text {*}$name_range] $scopes $overrides]
  }
  return $instances
}

proc rtl_parameters { text overrides } {
  set parameters [dict create]
  foreach { - name value } [regexp -all -inline {\m(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*(\d+)\s*[;,)]} $text] {
    dict set parameters $name $value
  }
  return [dict merge $parameters $overrides]
}

# names below one scope list, generate loops unrolled
proc rtl_expand { prefixes scopes } {
  foreach scope $scopes {
    lassign $scope label count
    set next {}
    foreach prefix $prefixes {
      for { set k 0 } { $k < $count } { incr k } {
        lappend next "$prefix$label\[$k\]."
      }
    }
    set prefixes $next
  }
  return $prefixes
}

proc kept_walk { module prefix overrides modules cells_name } {
  upvar $cells_name cells
  set text [dict get $modules $module]
  set parameters [rtl_parameters $text $overrides]
  foreach instance [rtl_instances $text $modules $parameters] {
    lassign $instance type name scopes child_overrides
    foreach path [rtl_expand [list $prefix] $scopes] {
      if { [regexp {(^|_)kept_\w+$} $type] } {
        set wrapper [dict get $modules $type]
        if { ![regexp {\m(sg13g2_\w+)\s+(\w+)\s*\(} $wrapper -> master cell] } {
          fail_and_exit "wrapper $type holds no library cell"
        }
        dict set cells "$path$name.$cell" [list $type $master]
      } else {
        kept_walk $type "$path$name." $child_overrides $modules cells
      }
    }
  }
}

set root [file dirname [file dirname [file normalize [info script]]]]
set design_json $root/design.json
if { [info exists ::env(CHECK_DESIGN_JSON)] } {
  set design_json [file normalize $::env(CHECK_DESIGN_JSON)]
}
set design_text [rtl_text $design_json]
if { ![regexp {"top"\s*:\s*"(\w+)"} $design_text -> top] } {
  fail_and_exit "no top in design.json"
}
set modules [dict create]
foreach { - path } [regexp -all -inline {"((?:[^"]*/)?rtl/[^"]+\.sv)"} $design_text] {
  if { [catch { set text [rtl_text $root/$path] } message] } {
    fail_and_exit $message
  }
  foreach piece [split [string map {endmodule \x01} $text] \x01] {
    if { [regexp {\mmodule\s+(\w+)(.*)$} $piece -> name body] } {
      dict set modules $name $body
    }
  }
}
if { ![dict exists $modules $top] } {
  fail_and_exit "top $top is in none of the RTL files"
}
set kept [dict create]
kept_walk $top "" {} $modules kept
if { [dict size $kept] == 0 } {
  fail_and_exit "no kept cell found in the RTL below $top"
}

# DEF names carry escapes
set placed_insts [dict create]
foreach inst [$block getInsts] {
  dict set placed_insts [string map {\\ ""} [$inst getName]] $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND} } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc load_count { net } {
  if { $net eq "NULL" } {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] in {INPUT INOUT} } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in {OUTPUT INOUT} } {
      incr loads
    }
  }
  return $loads
}

# A metal-only respin stage leaves some kept cells without a load on purpose, named by CHECK_FREED.
set freed_patterns {}
if { [info exists ::env(CHECK_FREED)] } {
  set freed_patterns $::env(CHECK_FREED)
}
# A derivative built on a respin's RTL leaves the kept cells that the respin replaced without a load in
# its RTL, so synthesis drops them; CHECK_UNUSED names them.
set unused_patterns {}
if { [info exists ::env(CHECK_UNUSED)] } {
  set unused_patterns $::env(CHECK_UNUSED)
}
set unused {}
set missing {}
set wrong_kind {}
set unloaded {}
set freed {}
set enable_loads {}
set crowded {}
dict for { name entry } $kept {
  lassign $entry wrapper master
  if { ![dict exists $placed_insts $name] } {
    if { [llength [lmap pattern $unused_patterns { if { [string match $pattern $name] } { set pattern } else continue }]] > 0 } {
      lappend unused $name
    } else {
      lappend missing $name
    }
    continue
  }
  set inst [dict get $placed_insts $name]
  regsub {_\d+$} $master "" kind
  if { ![regexp "^${kind}(_\\d+)?\$" [[$inst getMaster] getName]] } {
    lappend wrong_kind "$name is [[$inst getMaster] getName], not $kind"
  }
  set loads [load_count [output_net $inst]]
  if { $loads == 0 } {
    if { [llength [lmap pattern $freed_patterns { if { [string match $pattern $name] } { set pattern } else continue }]] > 0 } {
      lappend freed $name
    } else {
      lappend unloaded $name
    }
  }
  if { [regexp {\.u_fill_enable_\d+\.} $name] } {
    lappend enable_loads $loads
    if { $loads > 8 } {
      lappend crowded "$name drives $loads"
    }
  }
}
set present [expr { [dict size $kept] - [llength $missing] - [llength $unused] }]
verdict kept_cells [expr { [llength $missing] == 0 }] \
  "$present of [dict size $kept] kept cells from the RTL present, [llength $missing] missing [lrange $missing 0 5],\
  [llength $unused] unused by the RTL and absent"
verdict kept_cell_kinds [expr { [llength $wrong_kind] == 0 }] \
  "[llength $wrong_kind] of another function [lrange $wrong_kind 0 4]"
verdict kept_loads [expr { [llength $unloaded] == 0 }] \
  "$present present, [llength $unloaded] without a load on their output [lrange $unloaded 0 4],\
  [llength $freed] freed by the respin"
verdict fill_enable_loads [expr { [llength $enable_loads] > 0 && [llength $crowded] == 0 }] \
  "[llength $enable_loads] fill-enable nets, loads [lsort -integer $enable_loads], at most 8 each [lrange $crowded 0 4]"

puts [format "floorplan check: %d failed" $failures]
exit [expr { $failures > 0 }]
