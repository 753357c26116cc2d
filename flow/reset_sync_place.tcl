# The core reset's synchronizer and its test-mode bypass stand beside the core_rst_n pin, fixed in the
# core's top row before global placement, so that the port's bound to them covers a short wire and the
# reset tree starts at the bypass's output. The synchronizer's two flops, the tie cell on the first one's D
# and the bypass, which takes the second one's Q, are found from the netlist.
set block [ord::get_db_block]
set port [$block findBTerm core_rst_n]
if { $port eq "NULL" || [llength [$port getBPins]] == 0 } {
  utl::error FLW 941 "core_rst_n has no pin to place the reset synchronizer beside"
}
lassign [box_center [lindex [[lindex [$port getBPins] 0] getBoxes] 0]] pin_x pin_y

proc reset_sync_flop { stage } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match "u_core_reset.${stage}\$*" [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 942 "[llength $found] flops of the reset synchronizer's $stage stage, expected one"
  }
  return [lindex $found 0]
}
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set meta [reset_sync_flop meta]
set held [reset_sync_flop held]
set cells [list $meta $held]
set tie [net_driver [[$meta findITerm D] getNet]]
if { $tie ne "" && [string match sg13g2_tie* [[$tie getMaster] getName]] } {
  lappend cells $tie
}
set bypass {}
foreach iterm [[[$held findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if { $inst ne $held && [$iterm isInputSignal] && [$inst findITerm CLK] eq "NULL" } {
    lappend bypass $inst
  }
}
if { [llength $bypass] != 1 } {
  utl::error FLW 943 "[llength $bypass] cells take the reset synchronizer's output, expected the bypass alone"
}
lappend cells [lindex $bypass 0]

# the top row, from the pin's x outwards, west first
set top_row ""
foreach row [$block getRows] {
  if { $top_row eq "" || [lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1] } {
    set top_row $row
  }
}
lassign [$top_row getOrigin] row_x row_y
set site [[$top_row getSite] getWidth]
set total 0
foreach inst $cells {
  incr total [[$inst getMaster] getWidth]
}
# cells fixed in the row already (spares) and fences are kept clear: the span nearest the pin that misses them
set taken {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [$inst getMaster] ne "NULL" } {
    set box [$inst getBBox]
    if { [$box yMin] <= $row_y && [$box yMax] > $row_y } {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if { $row_y >= [$box yMin] && $row_y < [$box yMax] } {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}
set centre [expr { $row_x + round(($pin_x - $total / 2 - $row_x) / double($site)) * $site }]
set x ""
for { set step 0 } { $step < 2000 && $x eq "" } { incr step } {
  foreach sign {-1 1} {
    set trial [expr { $centre + $sign * $step * $site }]
    set clear [expr { $trial >= $row_x }]
    foreach span $taken {
      if { $trial + $total > [lindex $span 0] && $trial < [lindex $span 1] } {
        set clear 0
        break
      }
    }
    if { $clear } {
      set x $trial
      break
    }
  }
}
if { $x eq "" } {
  utl::error FLW 944 "no free span in the top row within 2,000 sites of core_rst_n for the reset synchronizer"
}
foreach inst $cells {
  $inst setOrient [$top_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts [format "reset synchronizer: %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $row_y]]
  incr x [[$inst getMaster] getWidth]
}
