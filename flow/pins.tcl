source [file dirname [info script]]/lanes.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set lanes [lane_macros]
set lane_count [dict size $lanes]

# the bits of a bus that lane i takes, its field i
proc lane_bits { bus lane lane_count } {
  set width 0
  foreach port [[ord::get_db_block] getBTerms] {
    if { [regexp [format {^%s\[[0-9]+\]$} $bus] [$port getName]] } {
      incr width
    }
  }
  if { $width == 0 || $width % $lane_count != 0 } {
    utl::error FLW 910 "bus $bus has $width bits for $lane_count lanes"
  }
  set field [expr { $width / $lane_count }]
  set bits {}
  for { set bit 0 } { $bit < $field } { incr bit } {
    lappend bits "$bus\[[expr { $lane * $field + $bit }]\]"
  }
  return $bits
}

# place_pin moves each pin onto the die's edge and a track, and reports every such move.
suppress_message PPL 70

# Pins go on every fourth track, centred on a point of their edge.
proc place_group { names edge centre } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if { $edge == "north" } {
    set layer Metal4
    set pitch [expr { 4 * 0.48 }]
  } else {
    set layer Metal3
    set pitch [expr { 4 * 0.42 }]
  }
  set first [expr { round(($centre - $pitch * ([llength $names] - 1) / 2.0) / $pitch) * $pitch }]
  foreach name $names {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 911 "no port $name"
    }
    switch $edge {
      west { set location [list [microns [$die xMin]] $first] }
      east { set location [list [microns [$die xMax]] $first] }
      north { set location [list $first [microns [$die yMax]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set first [expr { $first + $pitch }]
  }
}

proc macro_top { inst } {
  return [microns [[$inst getBBox] yMax]]
}

proc macro_bottom { inst } {
  return [microns [[$inst getBBox] yMin]]
}

# keep-out: the placement blockage on the die's east edge
set keepout_top 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin] } {
    set keepout_top [microns [$box yMax]]
  }
}
if { $keepout_top == 0.0 } {
  utl::error FLW 912 "no keep-out blockage in the south-east corner"
}

# DTU link west and tone link east, at each lane's logic
foreach { lane macros } $lanes {
  set dfb [dict get $macros dfb]
  set table [dict get $macros [expr { [dict exists $macros table] ? "table" : "table_0" }]]
  set dtu [concat [lane_bits dtu_valid $lane $lane_count] [lane_bits dtu_first $lane $lane_count] \
    [lane_bits dtu_data $lane $lane_count] [lane_bits dtu_ready $lane $lane_count]]
  set tone [concat [lane_bits tone_ready $lane $lane_count] [lane_bits tone_valid $lane $lane_count] \
    [lane_bits tone_first $lane $lane_count] [lane_bits tone_load $lane $lane_count] \
    [lane_bits tone_index $lane $lane_count] [lane_bits tone_bits $lane $lane_count]]
  if { [dict exists $macros table] } {
    # row: both links level with the table's pin channel, tone pins clear of the keep-out
    set band_low [expr { [macro_top $table] + $::pin_channel / 2 }]
    place_group $dtu west $band_low
    set tone_low [expr { $keepout_top + 2 * $::macro_halo + 4 * 0.42 * ([llength $tone] - 1) / 2 }]
    place_group $tone east [expr { max($band_low, $tone_low) }]
  } elseif { [macro_bottom $table] > [macro_top $dfb] } {
    set band_middle [expr { ([macro_top $dfb] + [macro_bottom $table]) / 2 }]
    place_group $dtu west $band_middle
    place_group $tone east $band_middle
  } else {
    # stacked: DTU pins at the DFB's pin channel, tone pins clear of the keep-out
    place_group $dtu west [expr { [macro_top $dfb] + $::pin_channel / 2 }]
    set strip_middle [expr { ([macro_bottom $table] + [macro_top $dfb] + $::pin_channel) / 2 }]
    set tone_low [expr { $keepout_top + 2 * $::macro_halo + 4 * 0.42 * ([llength $tone] - 1) / 2 }]
    place_group $tone east [expr { max($strip_middle, $tone_low) }]
  }
}

# north edge, west to east: test, clocks and resets, AHB-Lite, symbol strobes
set width [microns [$die dx]]
set test [concat scan_en test_mode [lane_bits scan_in 0 1] [lane_bits scan_out 0 1]]
place_group $test north [expr { 0.15 * $width }]
place_group {core_rst_n core_clk} north [expr { 0.4 * $width }]

# Where the top lane is stacked, its logic reaches the north edge east of the stack, and
# the AHB slave, the bridge and the strobe registers lie at the top of it. Their pins go
# over that logic.
set logic_left [stack_east_edge [dict get $lanes [lindex [dict keys $lanes] end]]]
if { $logic_left == "" } {
  set logic_left [microns [$die xMin]]
}
set logic_width [expr { [microns [$die xMax]] - $logic_left }]
set ahb [list ahb_hresetn ahb_hclk ahb_hsel ahb_hready ahb_hwrite ahb_hreadyout ahb_hresp]
foreach bus {ahb_htrans ahb_hsize ahb_haddr ahb_hwdata ahb_hrdata} {
  lappend ahb {*}[lane_bits $bus 0 1]
}
place_group $ahb north [expr { $logic_left + 0.55 * $logic_width }]
set strobes {}
for { set lane 0 } { $lane < $lane_count } { incr lane } {
  lappend strobes {*}[lane_bits sym_start $lane $lane_count]
}
place_group $strobes north [expr { $logic_left + 0.85 * $logic_width }]

set unplaced {}
foreach port [$block getBTerms] {
  if { [$port getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$port getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 913 "ports without a pin: $unplaced"
}

# In lanes of one row, the registers at the lane links' ports stand beside their pins during
# global placement, since the placer otherwise drew lane 0's receiver and encoder across lane 1's
# row, and their nets overflowed the gaps beside its DFB.
if { $::lane_tables == 1 } {
  set core [$block getCoreArea]
  set moved 0
  foreach pair [port_registers] {
    lassign $pair register bterm
    set pin [$bterm getBBox]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    set width [[$register getMaster] getWidth]
    set x [expr { [$pin xMin] <= [$core xMin] ? [$core xMin] + [dbu 5.0] : [$core xMax] - [dbu 5.0] - $width }]
    lassign [row_point $x $y] x y
    $register setPlacementStatus PLACED
    $register setLocation [expr { min($x, [$core xMax] - $width) }] $y
    $register setPlacementStatus FIRM
    incr moved
  }
  if { $moved == 0 } {
    utl::error FLW 953 "no register found on the lane links' ports"
  }
  puts "pins: $moved port registers beside their pins"
}

# a speed grade's core reset synchronizer beside its pin
if { [env_var_equals RESET_SYNC_AT_PIN 1] } {
  source [file dirname [info script]]/reset_sync_place.tcl
}
