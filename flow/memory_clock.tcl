source [file dirname [info script]]/lanes.tcl

# rising-edge arrival at a pin as {early late}, from the timer's report
proc rise_arrival { pin scene } {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if { ![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    utl::error FLW 931 "no rising clock arrival at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

proc sta_pin { iterm } {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# buffer, inverter or neither, by the function of the cell's one output
proc clock_stage { inst } {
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
  if { [llength $inputs] != 1 || [llength $outputs] != 1 } {
    return ""
  }
  set port [get_lib_pins -quiet */[[$inst getMaster] getName]/[[[lindex $outputs 0] getMTerm] getName]]
  if { [llength $port] == 0 } {
    return ""
  }
  set function [[lindex $port 0] function]
  set input [[[lindex $inputs 0] getMTerm] getName]
  if { $function eq $input } {
    return [list buffer [lindex $inputs 0]]
  } elseif { $function eq "!$input" } {
    return [list inverter [lindex $inputs 0]]
  }
  return ""
}

# Nets up the tree from a clock pin's own, with the same polarity, nearest first. The walk
# stops at the first cell that is not a buffer or inverter, so that no clock gate is passed.
proc clock_ancestors { net } {
  set ancestors {}
  set inverted 0
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      break
    }
    set stage [clock_stage [$driver getInst]]
    if { $stage eq "" } {
      break
    }
    lassign $stage kind input
    set net [$input getNet]
    set inverted [expr { $inverted ^ ($kind eq "inverter") }]
    if { !$inverted } {
      lappend ancestors $net
    }
  }
  return $ancestors
}

# latest arrival at the memory's clock pin and earliest at its output registers, each corner
proc clock_gap { pin registers } {
  set gap {}
  foreach scene {slow fast} {
    set late [lindex [rise_arrival $pin $scene] 1]
    set earliest ""
    foreach register $registers {
      set early [lindex [rise_arrival [get_pins [$register getName]/CLK] $scene] 0]
      if { $earliest eq "" || $early < $earliest } {
        set earliest $early
      }
    }
    lappend gap $late $earliest
  }
  return $gap
}

# A memory clock pin takes its clock from a net up the tree, straight or through a buffer of
# its own beside the pin.
proc clock_source { iterm net buffered } {
  set block [ord::get_db_block]
  set buffer [expr { [dict exists $::memory_clock_buffers $iterm] ? [dict get $::memory_clock_buffers $iterm] : "" }]
  if { $buffered && $buffer eq "" } {
    set name memory_clock_buffer_[dict size $::memory_clock_buffers]
    set master [[ord::get_db] findMaster sg13g2_buf_4]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm X] connect $output
    lassign [row_point {*}[box_center [$iterm getBBox]]] x y
    $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $buffer setPlacementStatus PLACED
    dict set ::memory_clock_buffers $iterm $buffer
  } elseif { !$buffered && $buffer ne "" } {
    odb::dbNet_destroy [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    dict unset ::memory_clock_buffers $iterm
    set buffer ""
  }
  if { $buffer ne "" } {
    set iterm [$buffer findITerm A]
  }
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
}

# The memories' hold and setup times grow with the slew at their clock, so it stays about
# where the tree leaves it, and the net that gives the clock keeps its slews too.
proc clock_slews_met { pin net } {
  if { [get_property $pin slew_max] > $::memory_clock_slew } {
    return 0
  }
  # the fanout limit of 8 binds the tree's nets too
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  if { [llength $loads] > 8 } {
    return 0
  }
  foreach load $loads {
    if { [get_property $load slew_max] > $::tree_clock_slew } {
      return 0
    }
  }
  return 1
}

proc memory_paths { title } {
  set macros [get_cells -quiet *.u_sram]
  set lines {}
  foreach { name scene delay from to } [list \
    "reads, setup" slow max $macros {} \
    "reads, hold" fast min $macros {} \
    "writes, setup" slow max {} $macros \
    "writes, hold" fast min {} $macros] {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
      {*}[expr { $from eq "" ? [list -to $to] : [list -from $from] }]]
    if { [llength $paths] == 0 } {
      utl::error FLW 932 "no timed memory path ($name)"
    }
    lappend lines [format "  %-14s %s corner, worst slack %.3f ns" $name $scene [get_property [lindex $paths 0] slack]]
  }
  return "$title\n[join $lines \n]"
}

set ::memory_clock_slew 0.15
set ::tree_clock_slew 0.3
set ::memory_clock_buffers [dict create]

# A speed grade gives each memory master a least offset at the slow corner, by which its clock arrives before
# the registers behind its outputs, and the flow aims that far plus a margin for routing. Without offsets, a
# memory clock is held no later than those registers.
set ::memory_clock_offsets [dict create]
if { [info exists ::env(MEMORY_CLOCK_OFFSETS)] } {
  foreach { master offset } $::env(MEMORY_CLOCK_OFFSETS) {
    dict set ::memory_clock_offsets $master $offset
  }
}
set ::memory_clock_margin [expr { [info exists ::env(MEMORY_CLOCK_MARGIN)] ? $::env(MEMORY_CLOCK_MARGIN) : 0.0 }]

proc memory_offset { macro } {
  set master [[$macro getMaster] getName]
  if { [dict exists $::memory_clock_offsets $master] } {
    return [expr { [dict get $::memory_clock_offsets $master] + $::memory_clock_margin }]
  }
  return 0.0
}

proc offset_short { gap offset } {
  return [expr { [lindex $gap 0] + $offset - [lindex $gap 1] }]
}

# Where a memory's clock can climb no higher (a clock gate above it), the registers behind its outputs take
# their clock through a buffer of their own after the tree's leaf, one level at a time. Each of them takes
# only the memory's output, so the paths that lose the delay are those that leave them.
set ::memory_read_delays 0
proc delay_registers { registers } {
  set groups [dict create]
  foreach register $registers {
    set clock [$register findITerm CLK]
    dict lappend groups [[$clock getNet] getName] $register
  }
  dict for { net members } $groups {
    set pins {}
    set xs 0
    set ys 0
    foreach register $members {
      lappend pins [get_pins [$register getName]/CLK]
      lassign [$register getLocation] x y
      incr xs $x
      incr ys $y
    }
    set count [llength $members]
    lassign [row_point [expr { $xs / $count }] [expr { $ys / $count }]] x y
    set name memory_read_delay_$::memory_read_delays
    incr ::memory_read_delays
    insert_buffer -buffer_cell $::memory_read_delay_cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    foreach register $members {
      set clock_net [[$register findITerm CLK] getNet]
      if { [$clock_net getName] eq $net } {
        utl::error FLW 933 "no delay buffer was put before [$register getName] on $net"
      }
      $clock_net setSigType CLOCK
    }
  }
  estimate_parasitics -placement
}
set ::memory_read_delay_cell sg13g2_buf_2
set ::memory_read_delay_levels 6
set report [open $::env(REPORTS_DIR)/4_memory_clock.rpt w]
set before [memory_paths "memory paths before"]

# Each memory clock pin is moved up its tree, a same-polarity net at a time, until its late
# arrival at the slow corner is no later than the early arrival at every register behind
# its outputs, by the memory's offset where one is given. The fast corner is reported alongside.
set rows {}
foreach { lane macros } [lane_macros] {
  dict for { role macro } $macros {
    foreach clock_iterm [$macro getITerms] {
      set pin [sta_pin $clock_iterm]
      if { [$clock_iterm getNet] eq "NULL" || $pin eq "" || ![get_property $pin is_register_clock] } {
        continue
      }
      # registers behind the outputs of the clock's own port (A_CLK for A_DOUT)
      set port [lindex [split [[$clock_iterm getMTerm] getName] _] 0]
      set registers {}
      foreach { x register } [concat {*}[dout_registers $macro]] {
        foreach iterm [$register getITerms] {
          set net [$iterm getNet]
          if { [[$iterm getMTerm] getName] ne "D" || $net eq "NULL" } {
            continue
          }
          foreach driver [$net getITerms] {
            if { [$driver getInst] eq $macro && [string match ${port}_* [[$driver getMTerm] getName]] } {
              lappend registers $register
            }
          }
        }
      }
      set registers [lsort -unique $registers]
      if { [llength $registers] == 0 } {
        continue
      }
      set offset [memory_offset $macro]
      set start [clock_gap $pin $registers]
      set gap $start
      set source [list [$clock_iterm getNet] 0]
      foreach net [clock_ancestors [$clock_iterm getNet]] {
        if { [offset_short $gap $offset] <= 0 } {
          break
        }
        set moved 0
        foreach buffered {0 1} {
          clock_source $clock_iterm $net $buffered
          if { [clock_slews_met $pin $net] } {
            set moved 1
            break
          }
        }
        set next_gap [clock_gap $pin $registers]
        if { $moved && [lindex $next_gap 0] < [lindex $gap 0] } {
          set source [list $net $buffered]
          set gap $next_gap
        }
      }
      clock_source $clock_iterm {*}$source
      set gap [clock_gap $pin $registers]
      set levels 0
      while { $offset > 0 && [offset_short $gap $offset] > 0 && $levels < $::memory_read_delay_levels } {
        delay_registers $registers
        incr levels
        set gap [clock_gap $pin $registers]
      }
      lappend rows [list [$macro getName]/[[$clock_iterm getMTerm] getName] {*}$start {*}$gap \
        [expr { [lindex $source 1] ? "[[lindex $source 0] getName] (buffered)" : [[lindex $source 0] getName] }] \
        $offset $levels]
    }
  }
}

set table "late arrival at each memory clock pin before and after, and the earliest early arrival\n"
append table "at the registers behind its outputs, in ns\n"
append table [format "%-44s %-23s %-23s %-23s %-19s %s" memory_clock_pin "slow: before after" \
  "fast: before after" "registers: slow fast" "offset: aim slow" net]
foreach row $rows {
  lassign $row name slow - fast - slow_after slow_registers fast_after fast_registers net offset levels
  append table [format "\n%-44s %-23s %-23s %-23s %-19s %s" $name \
    [format "%.3f %.3f" $slow $slow_after] [format "%.3f %.3f" $fast $fast_after] \
    [format "%.3f %.3f" $slow_registers $fast_registers] \
    [format "%.3f %.3f" $offset [expr { $slow_registers - $slow_after }]] \
    [expr { $levels > 0 ? "$net, registers $levels buffer levels later" : $net }]]
}
puts $table
puts $report $table
puts $report $before
puts $report [memory_paths "memory paths after"]
close $report
