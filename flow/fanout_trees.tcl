source [file dirname [info script]]/lanes.tcl

set block [ord::get_db_block]
set ::tree_fanout 8
# At the slow corner with the placement's wire estimate, a branch of 600 um holds the slew
# target of 0.2 ns by its own delay, so longer branches get repeaters. An sg13g2_buf_8
# reaches the target at about 240 fF, which 8 buffer inputs and 1,000 um of wire make.
set ::reach [expr { 600 * [$block getDbUnitsPerMicron] }]
set ::star_limit [expr { 1000 * [$block getDbUnitsPerMicron] }]
set ::tree_gap [expr { 20 * [$block getDbUnitsPerMicron] }]
# Without repeaters a tree is exactly as deep as its fanout levels. Long groups are not split
# either, since the extra groups gave the root eight children spread over the die and a slew
# of 5.8 ns in the tree, and compact groups of eight keep the upper nets short.
if { [env_var_equals FANOUT_TREE_REPEATERS 0] } {
  set ::reach [expr { 1000000 * [$block getDbUnitsPerMicron] }]
  set ::star_limit [expr { 1000000 * [$block getDbUnitsPerMicron] }]
}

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

# Exactly ceil(count / size) groups of at most size points. Each cut halves the group count
# across the longer side, through the widest empty gap (a macro or a channel) that keeps
# the count, or else at the balanced point.
proc split_groups { points size } {
  set count [llength $points]
  set groups [expr { ($count + $size - 1) / $size }]
  if { $groups <= 1 } {
    return [list $points]
  }
  set extents {}
  foreach axis {0 1} {
    set sorted($axis) [lsort -integer -index $axis $points]
    lappend extents [expr { [lindex $sorted($axis) end $axis] - [lindex $sorted($axis) 0 $axis] }]
  }
  set best_gap $::tree_gap
  set cut ""
  foreach axis {0 1} {
    set values [lmap point $sorted($axis) { lindex $point $axis }]
    for { set first 1 } { $first < $count } { incr first } {
      set gap [expr { [lindex $values $first] - [lindex $values $first-1] }]
      if { $gap > $best_gap && \
        ($first + $size - 1) / $size + ($count - $first + $size - 1) / $size == $groups } {
        set best_gap $gap
        set cut [list $axis $first]
      }
    }
  }
  if { $cut eq "" } {
    set axis [expr { [lindex $extents 0] >= [lindex $extents 1] ? 0 : 1 }]
    set cut [list $axis [expr { min($count - 1, $size * ($groups / 2)) }]]
  }
  lassign $cut axis first
  return [concat [split_groups [lrange $sorted($axis) 0 [expr { $first - 1 }]] $size] \
    [split_groups [lrange $sorted($axis) $first end] $size]]
}

# nearest point outside the hard placement blockages, which the legalizer would move a
# buffer out of, away from its loads
proc free_point { x y } {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    if { $x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax] } {
      continue
    }
    set moves [list [list [expr { $x - [$box xMin] }] [expr { [$box xMin] - 1 }] $y] \
      [list [expr { [$box xMax] - $x }] [expr { [$box xMax] + 1 }] $y] \
      [list [expr { $y - [$box yMin] }] $x [expr { [$box yMin] - 1 }]] \
      [list [expr { [$box yMax] - $y }] $x [expr { [$box yMax] + 1 }]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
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
  lassign [row_point {*}[free_point $x $y]] x y
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc repeaters_for { length } {
  return [expr { max(0, int(ceil(double($length) / $::reach)) - 1) }]
}

# Repeaters at even steps from a driver point to a load, along x first and then y. The
# load is connected to the last of them, and the first one's input is returned.
proc add_repeaters { name x0 y0 load x1 y1 } {
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  set count [repeaters_for $length]
  set added {}
  for { set step $count } { $step >= 1 } { incr step -1 } {
    set along [expr { $length * $step / ($count + 1) }]
    set dx [expr { min($along, abs($x1 - $x0)) }]
    set x [expr { $x0 + ($x1 >= $x0 ? $dx : -$dx) }]
    set dy [expr { $along - $dx }]
    set y [expr { $y0 + ($y1 >= $y0 ? $dy : -$dy) }]
    set inst [add_buffer "${name}_$step" $x $y [list $load]]
    lappend added $inst
    set load [$inst findITerm A]
  }
  return [list $load $added]
}

proc centroid { group } {
  set count [llength $group]
  return [list [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 0 }]] / double($count)) }] \
    [expr { round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double($count)) }]]
}

# wire that a group's buffer drives, each branch up to its first repeater
proc star_length { group } {
  lassign [centroid $group] x y
  set length 0
  foreach point $group {
    set branch [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    incr length [expr { min($branch, $::reach) }]
  }
  return $length
}

proc levels_for { count } {
  set levels 0
  for { set reached 1 } { $reached < $count } { set reached [expr { $reached * $::tree_fanout }] } {
    incr levels
  }
  return $levels
}

# A level's groups, split further where a group's buffer would drive more wire than an
# sg13g2_buf_8 can, as long as the tree needs no more levels than its sink count does.
proc level_groups { points level depth } {
  # The clock tree builder moves the clock gates after the trees are built, so each gate's
  # test enable gets a leaf of its own, which keeps a moved gate off the other leaves' nets.
  set gates {}
  if { $level == 0 } {
    set others {}
    foreach point $points {
      if { [[[lindex $point 2] getInst] findITerm GCLK] ne "NULL" } {
        lappend gates [list $point]
      } else {
        lappend others $point
      }
    }
    set points $others
  }
  set groups [concat [split_groups $points $::tree_fanout] $gates]
  while { 1 } {
    set worst ""
    set worst_length $::star_limit
    foreach group $groups {
      set length [star_length $group]
      if { [llength $group] > 1 && $length > $worst_length } {
        set worst $group
        set worst_length $length
      }
    }
    if { $worst eq "" || $level + 1 + [levels_for [expr { [llength $groups] + 1 }]] > $depth } {
      return $groups
    }
    set index [lsearch -exact $groups $worst]
    set halves [split_groups $worst [expr { ([llength $worst] + 1) / 2 }]]
    set groups [lreplace $groups $index $index {*}$halves]
  }
}

# The root stands beside the source, where the source would drive a long wire, or at its
# group's centroid with a feed from the source, whichever puts fewer repeaters in series.
proc root_point { start group } {
  # A source at the die's edge (D0's core reset, beside its pin) would give the root one net across half
  # the die; the root then stands halfway, so that the source's net and the root's own share the distance.
  if { [env_var_equals FANOUT_TREE_ROOT_MIDWAY 1] } {
    lassign [centroid $group] x y
    return [list [expr { round(([lindex $start 0] + $x) / 2.0) }] [expr { round(([lindex $start 1] + $y) / 2.0) }]]
  }
  # A source inside the die (E0's core reset bypass, where placement puts it) that would give the root one net to
  # children far apart: the root stands at its group's centroid, fed from the source.
  if { [env_var_equals FANOUT_TREE_ROOT_CENTROID 1] } {
    return [centroid $group]
  }
  set best ""
  foreach candidate [list $start [centroid $group]] {
    lassign $candidate x y
    set feed [repeaters_for [expr { abs($x - [lindex $start 0]) + abs($y - [lindex $start 1]) }]]
    set branch 0
    foreach point $group {
      set branch [expr { max($branch, [repeaters_for [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]]) }]
    }
    if { $best eq "" || $feed + $branch < [lindex $best 0] } {
      set best [list [expr { $feed + $branch }] $x $y]
    }
  }
  return [lrange $best 1 2]
}

# With the root at its group's centroid, the cell that drives the source stands beside the root, with the cells that
# feed it alone (the core reset's synchronizer and the tie cell on its first stage), so that the net from the source
# to the root stays short and needs no buffer of repair. A port's tree keeps its source where the pin is.
set ::source_companions [dict create]
proc move_source_beside { source root } {
  if { ![dict exists $::source_companions [$source getName]] } {
    return
  }
  set cells {}
  foreach iterm [$source getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend cells [$iterm getInst]
    }
  }
  if { [llength $cells] == 0 } {
    return
  }
  lappend cells {*}[dict get $::source_companions [$source getName]]
  lassign [$root getLocation] x y
  foreach inst $cells {
    if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
      utl::error FLW 925 "fanout tree: [$inst getName] is fixed and cannot stand beside the root"
    }
    set x [expr { $x - [[$inst getMaster] getWidth] }]
    lassign [row_point $x $y] px py
    $inst setLocation $px $py
    $inst setPlacementStatus PLACED
    puts [format "fanout tree: %s (%s) beside the root at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $px] [ord::dbu_to_microns $py]]
  }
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

  if { [llength [$source getBTerms]] > 0 } {
    set start [box_center [[lindex [$source getBTerms] 0] getBBox]]
  } else {
    foreach iterm [$source getITerms] {
      if { [$iterm isOutputSignal] } {
        set start [box_center [[$iterm getInst] getBBox]]
      }
    }
  }
  # Levels from the sinks up to a single root, each a list of {kind buffers}: the buffers
  # of a level's groups, or the repeaters on its long branches, nearest the loads first.
  set depth [levels_for $sinks]
  set levels {}
  set level 0
  while { [llength $points] > 1 } {
    set buffers {}
    set branch_repeaters {}
    set next {}
    set groups [level_groups $points $level $depth]
    foreach group $groups {
      lassign [centroid $group] x y
      if { [llength $groups] == 1 } {
        lassign [root_point $start $group] x y
      }
      lassign [row_point {*}[free_point $x $y]] x y
      set buffer_name "${name}_${level}_[llength $buffers]"
      set loads {}
      foreach point $group {
        lassign $point px py load
        lassign [add_repeaters "${buffer_name}_repeater_[llength $loads]" $x $y $load $px $py] load added
        lappend branch_repeaters {*}$added
        lappend loads $load
      }
      set inst [add_buffer $buffer_name $x $y $loads]
      lappend buffers $inst
      if { [llength $groups] == 1 && [env_var_equals FANOUT_TREE_ROOT_CENTROID 1] } {
        move_source_beside $source $inst
      }
      lappend next [list {*}[box_center [$inst getBBox]] [$inst findITerm A]]
    }
    if { [llength $branch_repeaters] > 0 } {
      lappend levels [list repeaters $branch_repeaters]
    }
    lappend levels [list "level $level" $buffers]
    set points $next
    incr level
  }

  # Repeaters carry a far source to a root at the centroid, since a port's net is left
  # unbuffered by repair while constants hold it.
  set root [lindex $points 0]
  lassign $start x0 y0
  lassign $root x1 y1 load
  lassign [add_repeaters "${name}_feed" $x0 $y0 $load $x1 $y1] load feed
  $load connect $source
  if { [llength $feed] > 0 } {
    lappend levels [list feed $feed]
  }
  set repeater_count [tcl::mathop::+ {*}[lmap entry $levels { expr { [lindex $entry 0] eq "repeaters" ? [llength [lindex $entry 1]] : 0 } }]]
  puts [format "fanout tree %s: %s, %d sinks, %d levels, %d branch repeaters, %d feed repeaters, %d buffers removed" \
    $name [$source getName] $sinks $level $repeater_count [llength $feed] $::tree_removed]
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
# the synchronizer's flops, and the tie cell on a flop's D where it ties nothing else
set companions {}
foreach inst [$block getInsts] {
  if { [string match {u_core_reset.*} [$inst getName]] && [$inst findITerm D] ne "NULL" } {
    lappend companions $inst
    set d_net [[$inst findITerm D] getNet]
    if { $d_net ne "NULL" && [llength [$d_net getITerms]] == 2 } {
      foreach iterm [$d_net getITerms] {
        if { [$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
          lappend companions [$iterm getInst]
        }
      }
    }
  }
}
dict set ::source_companions [$core_reset getName] $companions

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
  foreach entry $levels {
    foreach inst [lindex $entry 1] {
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
  set sink_slew 0.0
  set tree_slew 0.0
  foreach entry $levels {
    lassign $entry kind buffers
    set counts [dict create]
    foreach inst $buffers {
      dict incr counts [[$inst getMaster] getName]
      foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        set tree_slew [expr { max($tree_slew, $slew) }]
        if { $kind eq "level 0" } {
          set sink_slew [expr { max($sink_slew, $slew) }]
        }
      }
    }
    append line " $kind [dict get $counts]"
  }
  puts $line
  if { [llength $levels] > 0 } {
    puts [format "fanout tree %s: worst slew %.3f ns at the sinks, %.3f ns in the tree" $name $sink_slew $tree_slew]
  }
}
set_case_analysis 0 $tests
