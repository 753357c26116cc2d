source [file dirname [info script]]/lanes.tcl

set block [ord::get_db_block]
set ::tree_fanout 8
set ::feed_length [expr { 800 * [$block getDbUnitsPerMicron] }]
set ::tree_gap [expr { 20 * [$block getDbUnitsPerMicron] }]
set ::tree_span [expr { 700 * [$block getDbUnitsPerMicron] }]

proc is_tree_buffer { inst } {
  return [expr { [regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] }]
}

# The clock tree builder moves each clock gate to the registers that it gates, so a gate's
# test enable is placed there.
proc sink_point { inst } {
  set gated [$inst findITerm GCLK]
  if { $gated ne "NULL" && [$gated getNet] ne "NULL" } {
    set points {}
    foreach iterm [[$gated getNet] getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend points [box_center [[$iterm getInst] getBBox]]
      }
    }
    if { [llength $points] > 0 } {
      set count [llength $points]
      return [list [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)) }] \
        [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)) }]]
    }
  }
  return [box_center [$inst getBBox]]
}

# load pins of a net with the buffers behind it taken out, each as {x y iterm}
proc strip_buffers { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [$inst isDoNotTouch] } {
      continue
    }
    set out [expr { [is_tree_buffer $inst] ? [[$inst findITerm X] getNet] : "NULL" }]
    if { $out ne "NULL" && [llength [$out getBTerms]] == 0 && ![$out isDoNotTouch] } {
      lappend loads {*}[strip_buffers $out]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr ::tree_removed
    } else {
      $iterm disconnect
      lappend loads [list {*}[sink_point $inst] $iterm]
    }
  }
  return $loads
}

# Groups of at most size points and at most span across (width plus height). Each cut goes
# through the widest empty gap (a macro or a channel) that keeps the number of groups, or
# else halves the longer side.
proc split_groups { points size span } {
  set count [llength $points]
  set groups [expr { ($count + $size - 1) / $size }]
  set extents {}
  foreach axis {0 1} {
    set sorted($axis) [lsort -integer -index $axis $points]
    lappend extents [expr { [lindex $sorted($axis) end $axis] - [lindex $sorted($axis) 0 $axis] }]
  }
  if { $groups <= 1 && ($count == 1 || [tcl::mathop::+ {*}$extents] <= $span) } {
    return [list $points]
  }
  set groups [expr { max($groups, 2) }]
  set best_gap $::tree_gap
  set cut ""
  foreach axis {0 1} {
    set values [lmap point $sorted($axis) { lindex $point $axis }]
    for { set first 1 } { $first < $count } { incr first } {
      set gap [expr { [lindex $values $first] - [lindex $values $first-1] }]
      if { $gap > $best_gap && \
        max(1, ($first + $size - 1) / $size) + max(1, ($count - $first + $size - 1) / $size) == $groups } {
        set best_gap $gap
        set cut [list $axis $first]
      }
    }
  }
  if { $cut eq "" } {
    set axis [expr { [lindex $extents 0] >= [lindex $extents 1] ? 0 : 1 }]
    set cut [list $axis [expr { max(1, round(double($count) * ($groups / 2) / $groups)) }]]
  }
  lassign $cut axis first
  return [concat [split_groups [lrange $sorted($axis) 0 [expr { $first - 1 }]] $size $span] \
    [split_groups [lrange $sorted($axis) $first end] $size $span]]
}

proc add_buffer { name x y loads } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  lassign [row_point $x $y] x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc build_tree { name source } {
  set ::tree_removed 0
  set points [strip_buffers $source]
  set sinks [llength $points]
  if { $sinks <= $::tree_fanout } {
    foreach point $points {
      [lindex $point 2] connect $source
    }
    puts "fanout tree $name: [$source getName] has $sinks loads, no tree"
    return {}
  }

  # levels from the sinks up to a single root
  set levels {}
  while { [llength $points] > 1 } {
    set level [llength $levels]
    set buffers {}
    set next {}
    # The span is widened where the points lie too far apart to halve their number.
    set span $::tree_span
    while { [llength [set groups [split_groups $points $::tree_fanout $span]]] > max(1, [llength $points] / 2) } {
      set span [expr { 2 * $span }]
    }
    foreach group $groups {
      set count [llength $group]
      set x [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double($count)) }]
      set y [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double($count)) }]
      set inst [add_buffer "${name}_${level}_[llength $buffers]" $x $y [lmap point $group { lindex $point 2 }]]
      lappend buffers $inst
      lappend next [list {*}[box_center [$inst getBBox]] [$inst findITerm A]]
    }
    lappend levels $buffers
    set points $next
  }

  # Repeaters carry a far source to the root, since a port's net is left unbuffered by
  # repair while constants hold it.
  set root [lindex $points 0]
  if { [llength [$source getBTerms]] > 0 } {
    set start [box_center [[lindex [$source getBTerms] 0] getBBox]]
  } else {
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] } {
        set start [box_center [[$iterm getInst] getBBox]]
      }
    }
  }
  lassign $start x0 y0
  lassign $root x1 y1 load
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set repeaters [expr { int(ceil(double($length) / $::feed_length)) - 1 }]
  set feed {}
  for { set step $repeaters } { $step >= 1 } { incr step -1 } {
    # along x first, then y
    set along [expr { $length * $step / ($repeaters + 1) }]
    set dx [expr { min($along, abs($x1 - $x0)) }]
    set x [expr { $x0 + ($x1 >= $x0 ? $dx : -$dx) }]
    set dy [expr { $along - $dx }]
    set y [expr { $y0 + ($y1 >= $y0 ? $dy : -$dy) }]
    set inst [add_buffer "${name}_feed_$step" $x $y [list $load]]
    lappend feed $inst
    set load [$inst findITerm A]
  }
  $load connect $source
  if { [llength $feed] > 0 } {
    lappend levels [lreverse $feed]
  }
  puts [format "fanout tree %s: %s, %d sinks, %d levels, %d buffers removed" $name [$source getName] \
    $sinks [llength $levels] $::tree_removed]
  return $levels
}

# sources
# The core reset is the output of the synchronizer's test-mode bypass: the first cell past
# buffers that the synchronizer's flops reach outside the synchronizer, scan inputs aside.
set reset_cells {}
foreach inst [$block getInsts] {
  if { ![string match {u_core_reset.*} [$inst getName]] || [$inst findITerm Q] eq "NULL" } {
    continue
  }
  set nets [list [[$inst findITerm Q] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if { [$iterm isOutputSignal] || [string match {u_core_reset.*} [$load getName]] || \
        [lsearch -exact {SCD SCE} [[$iterm getMTerm] getName]] >= 0 } {
        continue
      }
      if { [is_tree_buffer $load] } {
        lappend nets [[$load findITerm X] getNet]
      } elseif { [lsearch -exact $reset_cells $load] < 0 } {
        lappend reset_cells $load
      }
    }
  }
}
if { [llength $reset_cells] != 1 } {
  utl::error FLW 921 "the core reset synchronizer reaches [llength $reset_cells] cells, not one bypass"
}
set core_reset ""
foreach iterm [[lindex $reset_cells 0] getITerms] {
  if { [$iterm isOutputSignal] } {
    set core_reset [$iterm getNet]
  }
}

# A port's own input buffer stays, and the tree starts behind it.
proc port_source { port_name } {
  set port [[ord::get_db_block] findBTerm $port_name]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    utl::error FLW 922 "no port $port_name"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [is_tree_buffer $inst] } {
      set out [[$inst findITerm X] getNet]
      if { [llength [$out getITerms]] > $::tree_fanout + 1 } {
        return $out
      }
    }
  }
  return $net
}

set trees [dict create \
  reset_tree $core_reset \
  ahb_reset_tree [port_source ahb_hresetn] \
  scan_enable_tree [port_source scan_en]]

dict for { name source } $trees {
  dict set trees $name [build_tree $name $source]
}
global_connect

# Sizes from the leaves up, each the smallest that holds the slew at its loads, as the timer
# gives it with the placement's wires. The test inputs are constants in the functional
# constraints, which leaves their nets untimed, so they are released until the slews are read.
set tests [get_ports {scan_en test_mode}]
unset_case_analysis $tests
estimate_parasitics -placement
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set target_slew 0.2
set tree_nets {}
set tree_buffers {}
dict for { name levels } $trees {
  foreach buffers $levels {
    foreach inst $buffers {
      set cell [get_cells [$inst getName]]
      set net [get_nets [[[$inst findITerm X] getNet] getName]]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      foreach master $sizes {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        if { [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] <= $target_slew } {
          break
        }
      }
      lappend tree_nets $net
      lappend tree_buffers $cell
    }
  }
}

# Repair would put its own chains in place of the trees, and later repairs shrink buffers
# on paths with slack to spare, so the nets and buffers of the trees are kept as built.
set_dont_touch $tree_nets
set_dont_touch $tree_buffers
estimate_parasitics -placement

# summary: buffers by level from the sinks up, and the worst slews
dict for { name levels } $trees {
  set line "fanout tree $name:"
  set level 0
  set sink_slew 0.0
  set tree_slew 0.0
  foreach buffers $levels {
    set counts [dict create]
    foreach inst $buffers {
      dict incr counts [[$inst getMaster] getName]
      foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        set tree_slew [expr { max($tree_slew, $slew) }]
        if { $level == 0 } {
          set sink_slew [expr { max($sink_slew, $slew) }]
        }
      }
    }
    append line " level $level [dict get $counts]"
    incr level
  }
  puts $line
  if { [llength $levels] > 0 } {
    puts [format "fanout tree %s: worst slew %.3f ns at the sinks, %.3f ns in the tree" $name $sink_slew $tree_slew]
  }
}
set_case_analysis 0 $tests
