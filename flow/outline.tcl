source [file dirname [info script]]/lanes.tcl

# Flops are counted at the area of their scan twin, which replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if { $twin != "NULL" && [$twin findMTerm SCD] != "NULL" } {
    set area [expr { [microns [$twin getWidth]] * [microns [$twin getHeight]] }]
    incr flop_count
  }
  set cell_area [expr { $cell_area + $area }]
}

# spares by the density rule, one flop and five gates in every 100 um square
set spare_area 0.0
foreach name {sg13g2_sdfrbpq_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1} {
  lassign [master_size $name] width height
  set spare_area [expr { $spare_area + $width * $height }]
}
set spare_share [expr { $spare_area / 1.0e4 }]

# Spares go in every 100 um square of the core less the keep-out and the macros, so the
# core area that holds 52 percent of cells, spares and macros is solved for in one step.
set utilization 0.52
set keepout_share [expr { 1.0 / 5 * 1.0 / 4 }]
set core_area [expr { ($cell_area + $macro_area * (1 - $spare_share))
  / ((1 - $keepout_share) * ($utilization - $spare_share)) }]

# The outline is 1.6 times as tall as wide. Its margins keep the core on the die's grid
# of sites and rows.
set aspect 1.6
set site_width [microns [[core_site] getWidth]]
set row_height [microns [[core_site] getHeight]]
set margin_x [expr { 21 * $site_width }]
set margin_y [expr { 3 * $row_height }]
set linear [expr { 2 * $margin_y + 2 * $aspect * $margin_x }]
set die_width [expr { ($linear + sqrt($linear * $linear
  - 4 * $aspect * (4 * $margin_x * $margin_y - $core_area))) / (2 * $aspect) }]

# The strips set a floor on the height, for an area too small to hold them.
set lane_count [dict size [lane_macros]]
for { set pass 0 } { $pass < 2 } { incr pass } {
  set core_width [expr { $die_width - 2 * $margin_x }]
  set kinds [strip_kinds $lane_count $core_width]
  set least_height [least_core_height $kinds]
  if { $aspect * $die_width - 2 * $margin_y < $least_height } {
    set die_width [expr { ($least_height + 2 * $margin_y) / $aspect }]
  }
}

set derived_width [expr { ceil(($die_width - 2 * $margin_x) / $site_width) * $site_width + 2 * $margin_x }]
set derived_height [expr { ceil(($aspect * $die_width - 2 * $margin_y) / $row_height) * $row_height + 2 * $margin_y }]

# Each block's outline is frozen at its first floorplan, so that a metal stage keeps every
# row, macro and pin. The derivation above is then only reported against it. A block with
# no frozen outline takes the derived one.
set frozen_outlines {
  dtu_enc {1555.68 2491.02}
  dtu_enc4 {1797.12 2876.58}
  dtu_enc4_c0 {1779.84 2850.12}
  dtu_enc4_d0 {1781.28 2850.12}
  dtu_enc4_e0 {1649.76 2642.22}
}
# A new mask set of a block keeps its own outline, under the block and revision.
set outline_key $::env(DESIGN_NAME)
if { [info exists ::env(LAYOUT_REVISION)] && $::env(LAYOUT_REVISION) ne "" } {
  append outline_key _$::env(LAYOUT_REVISION)
}
if { [dict exists $frozen_outlines $outline_key] } {
  lassign [dict get $frozen_outlines $outline_key] die_right die_top
  set outline_state frozen
} else {
  set die_right $derived_width
  set die_top $derived_height
  set outline_state derived
}
set core_width [expr { $die_right - 2 * $margin_x }]
set core_height [expr { $die_top - 2 * $margin_y }]
if { abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
  || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6 } {
  error "outline: the frozen core is off the grid of sites and rows"
}
if { $core_height < $least_height } {
  error "outline: the frozen core is lower than the strips need"
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_right $die_top]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]

set keepout_area [expr { $core_width * $core_height * $keepout_share }]
set squares [expr { ($core_width * $core_height - $keepout_area - $macro_area) / 1.0e4 }]
set spares [expr { $squares * $spare_area }]
puts [format "outline: %d lanes, strips %s" $lane_count $kinds]
puts [format "outline: cells %.0f um2 with %d flops at scan area, spares %.0f um2 in %.0f squares, macros %.0f um2" \
  $cell_area $flop_count $spares $squares $macro_area]
puts [format "outline: die %.2f x %.2f um (%s), core %.2f x %.2f um, strips need %.2f um" \
  $die_right $die_top $outline_state $core_width $core_height $least_height]
puts [format "outline: the cells at 52%% would need a die of %.2f x %.2f um" $derived_width $derived_height]
puts [format "outline: utilization over the core less the keep-out %.1f%%" \
  [expr { 100 * ($cell_area + $spares + $macro_area) / ($core_width * $core_height - $keepout_area) }]]
