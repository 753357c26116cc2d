source [file dirname [info script]]/lanes.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set lanes [lane_macros]
set kinds [strip_kinds [dict size $lanes] $core_width]

# Height beyond the least goes to the logic bands, or to the stacked strips where no
# lane has a band.
set spare [expr { $core_height - [least_core_height $kinds] }]
set banded [llength [lsearch -all $kinds side_by_side]]
set sharing [expr { $banded > 0 ? $banded : [llength $kinds] }]
set row_height [microns [[core_site] getHeight]]
set site_width [microns [[core_site] getWidth]]
set extra [expr { floor($spare / $sharing / $row_height) * $row_height }]

# In a lane of one row, lane 0's tone pins go on the east edge above the keep-out, so its strip
# first grows to reach past the keep-out by two halos and the pin group (lane 1's halo being one of
# them), and the rest is shared.
set lane_0_growth 0.0
if { [lindex $kinds 0] == "row" } {
  set keepout_height [expr { ceil($core_height / 4 / $row_height) * $row_height }]
  set tone_span [expr { 4 * 0.42 * 30 }]
  set lane_0_least [expr { $keepout_height + $::macro_halo + $tone_span }]
  set lane_0_growth [rows_of [expr { max(0.0, $lane_0_least - [dict get [strip_plan row 0] height]) }]]
  if { $lane_0_growth > $spare } {
    utl::error FLW 950 "the core is too low for lane 0's tone pins above the keep-out"
  }
  set extra [expr { floor(($spare - $lane_0_growth) / $sharing / $row_height) * $row_height }]
  set row_fits [expr { [row_width] + $::macro_halo <= $core_width - ceil($core_width / 5 / $site_width) * $site_width }]
  if { !$row_fits } {
    utl::error FLW 951 "lane 0's row of macros does not fit beside the keep-out"
  }
}

# Table B keeps the east channel at its least, since the register buses come down
# through the channel between the tables, where the bridge is placed.
lassign [master_size $::table_master] table_width
set table_1_x [expr { floor(($core_width - $::east_channel - $table_width) / $site_width) * $site_width }]

# macros by lane, pins facing their channels
set strip_bottom 0.0
foreach { lane macros } $lanes {
  set kind [lindex $kinds $lane]
  set grow [expr { ($kind == "side_by_side" || $banded == 0) ? $extra : 0.0 }]
  if { $lane == 0 } {
    set grow [expr { $grow + $lane_0_growth }]
  }
  set plan [strip_plan $kind $lane $grow]
  if { $kind == "row" } {
    lassign [master_size $::dfb_master] dfb_width
    set dfb_x [expr { ceil($::row_west_gap / $site_width) * $site_width }]
    set table_x [expr { ceil(($::row_west_gap + $dfb_width + $::row_middle_gap) / $site_width) * $site_width }]
    set places [list dfb $dfb_x MX table $table_x MX]
  } elseif { $kind == "stacked" } {
    set places [list table_0 0.0 MX table_1 0.0 R0 dfb 0.0 MX]
  } else {
    set places [list dfb 0.0 MX table_0 0.0 R0 table_1 $table_1_x R0]
  }
  foreach { role x orientation } $places {
    set inst [dict get $macros $role]
    set y [expr { $core_bottom + $strip_bottom + [dict get $plan $role] }]
    place_macro -macro_name [$inst getName] -location [list [expr { $core_left + $x }] $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
  puts [format "floorplan: lane %d %s, strip %.2f to %.2f um" $lane $kind $strip_bottom \
    [expr { $strip_bottom + [dict get $plan height] }]]
  set strip_bottom [expr { $strip_bottom + [dict get $plan height] }]
}


# The channels beside side-by-side tables carry the register buses. Soft blockages keep
# the placer out of them, since it fills them with logic otherwise. Below the channel
# between the tables, the buses turn into the band beside the tables' read words, and the
# table logic and repair buffers that the placer put there overflowed global routing, so
# that mouth, one pin channel deep, takes no cells.
foreach { lane macros } $lanes {
  if { [lindex $kinds $lane] != "side_by_side" } {
    continue
  }
  set west [[dict get $macros table_0] getBBox]
  set east [[dict get $macros table_1] getBBox]
  create_blockage -soft -region [list [microns [$west xMax]] [microns [$west yMin]] \
    [microns [$east xMin]] [microns [$east yMax]]]
  create_blockage -region [list [microns [$west xMax]] [expr { [microns [$west yMin]] - $::pin_channel }] \
    [microns [$east xMin]] [microns [$west yMin]]]
  create_blockage -soft -region [list [microns [$east xMax]] [microns [$east yMin]] \
    [expr { $core_left + $core_width }] [microns [$east yMax]]]
}

# The register buses run between the bridge at the north edge and every lane along the
# east side of the stacks, where the macros leave vertical wires only the rows beyond
# their halos. A strip kept free of logic there holds them: without it global routing
# overflowed at the mouths of the shared channels.
foreach { lane macros } $lanes {
  if { [lindex $kinds $lane] != "stacked" } {
    continue
  }
  set edge [stack_east_edge $macros]
  create_blockage -soft -region [list $edge [microns [[[dict get $macros table_0] getBBox] yMin]] \
    [expr { $edge + $::bus_channel }] [microns [[[dict get $macros dfb] getBBox] yMax]]]
}

# The register buses come down from the north strip east of each row, and global routing overflowed where they
# pass the table's east side, so a strip kept free of logic there holds them, as beside a stack.
foreach { lane macros } $lanes {
  if { [lindex $kinds $lane] != "row" } {
    continue
  }
  set table [[dict get $macros table] getBBox]
  set edge [expr { [microns [$table xMax]] + $::macro_halo }]
  create_blockage -soft -region [list $edge [microns [$table yMin]] \
    [expr { $edge + $::bus_channel }] [expr { [microns [$table yMax]] + $::pin_channel }]]
}

# keep-out in the south-east corner, out to the die's edges
set die [$block getDieArea]
set keepout_left [expr { $core_left + $core_width
  - ceil($core_width / 5 / $site_width) * $site_width }]
set keepout_top [expr { $core_bottom + ceil($core_height / 4 / $row_height) * $row_height }]
set keepout [list $keepout_left [microns [$die yMin]] [microns [$die xMax]] $keepout_top]
create_blockage -region $keepout
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    create_obstruction -region $keepout -layer [$layer getName]
  }
}
puts [format "floorplan: keep-out %.2f %.2f %.2f %.2f" {*}$keepout]

# Without a north strip, the AHB slave, the bridge and the strobe registers are fenced
# into the top of the top lane's logic, under their pins, at 40% of the fence's area.
# Left to the placer, they sat among the lane registers in the middle of the core.
set top_edge [stack_east_edge [dict get $lanes [lindex [dict keys $lanes] end]]]
if { [north_strip_height $kinds] == 0.0 && $top_edge != "" } {
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if { [regexp {^(u_ahb_slave|u_bridge_ahb|u_bridge_core)\.|^strobe\\?\[} [$inst getName]] } {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr { $member_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 907 "no AHB slave, bridge or strobe register found"
  }
  set fence_right [expr { $core_left + $core_width }]
  set fence_top [expr { $core_bottom + $core_height }]
  set fence_bottom [expr { $fence_top - [rows_of [expr { $member_area / 0.4 / ($fence_right - $top_edge) }]] }]
  set region [odb::dbRegion_create $block north_logic]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $top_edge] [dbu $fence_bottom] [dbu $fence_right] [dbu $fence_top]
  set group [odb::dbGroup_create $region north_logic]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d cells of %.0f um2 fenced in %.2f %.2f %.2f %.2f" [llength $members] \
    $member_area $top_edge $fence_bottom $fence_right $fence_top]
}

# Revision C0 fences the AHB half into the north strip under its pins, also at 40%, so that
# the spare flops on ahb_clk laid across the fence stay within reach of every AHB register.
if { [env_var_equals AHB_FENCE 1] && [north_strip_height $kinds] > 0.0 } {
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    if { [regexp {^(u_ahb_slave|u_bridge_ahb)\.} [$inst getName]] } {
      lappend members $inst
      set master [$inst getMaster]
      set member_area [expr { $member_area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 908 "no AHB slave or AHB-side bridge cell found"
  }
  set fence_top [expr { $core_bottom + $core_height }]
  set fence_height [expr { [rows_of $::north_strip] - [rows_of $::macro_halo] }]
  set fence_width [expr { ceil($member_area / 0.4 / $fence_height / $site_width) * $site_width }]
  set die_width [microns [[$block getDieArea] dx]]
  set fence_left [expr { min(max($core_left, 0.55 * $die_width - $fence_width / 2), $core_left + $core_width - $fence_width) }]
  set fence_left [expr { $core_left + floor(($fence_left - $core_left) / $site_width) * $site_width }]
  set region [odb::dbRegion_create $block ahb_half]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $fence_left] [dbu [expr { $fence_top - $fence_height }]] \
    [dbu [expr { $fence_left + $fence_width }]] [dbu $fence_top]
  set group [odb::dbGroup_create $region ahb_half]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: %d AHB cells of %.0f um2 fenced in %.2f %.2f %.2f %.2f" [llength $members] \
    $member_area $fence_left [expr { $fence_top - $fence_height }] [expr { $fence_left + $fence_width }] $fence_top]
}

# Rows stop at the halos, and a halo short of the keep-out. A cell pin in a routing cell
# that the keep-out's obstructions cover has no track out, and such pins overflowed global
# routing along the keep-out's west edge.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
set row_end [expr { $keepout_left - ceil($::macro_halo / $site_width) * $site_width }]
set row_floor [expr { $keepout_top + [rows_of $::macro_halo] }]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [microns [$box xMax]] <= $row_end || [microns [$box yMin]] >= $row_floor } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orientation [$row getOrient]
  set sites [expr { ([dbu $row_end] - [lindex $origin 0]) / [$site getWidth] }]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site {*}$origin $orientation HORIZONTAL $sites [$site getWidth]
  }
}

# In lanes of one row, the registers at the lane links' ports are put at their lane's pin groups
# before the first global placement, which has no pins. Without them the placer drew lane 0's
# receiver and encoder across lane 1's row, and their nets overflowed the gaps beside its DFB. The
# pin script moves them to their pins.
if { [lindex $kinds 0] == "row" } {
  set lane_count [dict size $lanes]
  set moved 0
  foreach pair [port_registers] {
    lassign $pair register bterm
    regexp {^([a-z_]+)\[(\d+)\]$} [$bterm getName] -> bus bit
    set bus_width 0
    foreach other [$block getBTerms] {
      if { [regexp "^$bus\\\[\[0-9\]+\\\]$" [$other getName]] } {
        incr bus_width
      }
    }
    set lane [expr { $bit / ($bus_width / $lane_count) }]
    set table [dict get $lanes $lane table]
    set y [expr { [microns [[$table getBBox] yMax]] + $::pin_channel / 2 }]
    if { [string match tone_* $bus] } {
      set y [expr { max($y, $keepout_top + 2 * $::macro_halo + 25.0) }]
      set x [expr { $core_left + $core_width - 5.0 - [microns [[$register getMaster] getWidth]] }]
    } else {
      set x [expr { $core_left + 5.0 }]
    }
    lassign [row_point [dbu $x] [dbu $y]] x y
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    incr moved
  }
  if { $moved == 0 } {
    utl::error FLW 954 "no register found on the lane links' ports"
  }
  puts "floorplan: $moved port registers at their lanes' pin groups"
}

# Each DOUT register sits in its macro's pin channel, in the rows nearest the pins and
# at the x of its pin, since the memories leave about 1.2 ns for wire and capture. The
# registers stay fixed through global placement.
foreach { lane macros } $lanes {
  dict for { role macro } $macros {
    set registers [dout_registers $macro]
    if { [llength $registers] == 0 } {
      continue
    }
    set box [$macro getBBox]
    set facing_up [expr { [$macro getOrient] == "MX" }]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] } {
        continue
      }
      set distance [expr { $facing_up ? [$row_box yMin] - [$box yMax] : [$box yMin] - [$row_box yMax] }]
      if { $distance >= 0 && $distance < [dbu $::pin_channel] } {
        lappend rows [list $distance $row]
      }
    }
    set rows [lsort -integer -index 0 $rows]
    set width 0
    foreach register $registers {
      incr width [[[lindex $register 1] getMaster] getWidth]
    }
    set row_count [expr { int(ceil(double($width) / (0.8 * [$box getDX]))) }]
    if { $row_count > [llength $rows] } {
      utl::error FLW 905 "[$macro getName] has no room for its $width DOUT registers"
    }
    for { set k 0 } { $k < $row_count } { incr k } {
      set row [lindex $rows $k 1]
      set origin [lindex [$row getOrigin] 0]
      set site_width [[$row getSite] getWidth]
      set cursor $origin
      for { set i $k } { $i < [llength $registers] } { incr i $row_count } {
        lassign [lindex $registers $i] pin_x inst
        set master_width [[$inst getMaster] getWidth]
        set x [expr { max($cursor, $pin_x - $master_width / 2) }]
        set x [expr { $origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width }]
        if { $x + $master_width > [[$row getBBox] xMax] } {
          utl::error FLW 906 "DOUT register [$inst getName] runs off its row"
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex [$row getOrigin] 1]
        $inst setPlacementStatus FIRM
        set cursor [expr { $x + $master_width }]
      }
    }
    puts [format "floorplan: %d DOUT registers of %s in %d rows" [llength $registers] \
      [$macro getName] $row_count]
  }
}

# The middle of a shared channel stays free of logic for the west-east wires of both
# tables, between the rows of their DOUT registers. Other logic drawn in there crowded
# the channel until global routing overflowed it.
foreach { lane macros } $lanes {
  if { [lindex $kinds $lane] != "stacked" } {
    continue
  }
  set lower [[dict get $macros table_0] getBBox]
  set upper [[dict get $macros table_1] getBBox]
  set margin [expr { [rows_of $::macro_halo] + 2 * $row_height }]
  create_blockage -soft -region [list [microns [$lower xMin]] [expr { [microns [$lower yMax]] + $margin }] \
    [microns [$lower xMax]] [expr { [microns [$upper yMin]] - $margin }]]
}
