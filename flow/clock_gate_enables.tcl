source [file dirname [info script]]/lanes.tcl

# The clock tree builder moves each clock gate to the registers that it gates, which can
# leave its enable on a long wire from a weak driver: one such enable in the derivative had
# a slew of 2.5 ns after routing, over the library's limit. An enable that now runs further
# than a buffer's reach gets a strong buffer beside its driver.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { 200 * $dbu }]
foreach inst [$block getInsts] {
  set enable [$inst findITerm GATE]
  if { [$inst findITerm GCLK] eq "NULL" || $enable eq "NULL" || [$enable getNet] eq "NULL" } {
    continue
  }
  # a spare region's enable stays on its tie, which a metal change moves
  if { [string match clock_gate_spare_* [$inst getName]] } {
    continue
  }
  set driver ""
  foreach iterm [[$enable getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    continue
  }
  lassign [box_center [[$driver getInst] getBBox]] x0 y0
  lassign [box_center [$inst getBBox]] x1 y1
  set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $length <= $reach } {
    continue
  }
  set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$inst getName]/GATE] \
    -location [list [expr { double($x0) / $dbu }] [expr { double($y0) / $dbu }]] \
    -buffer_name clock_gate_enable_buffer -net_name clock_gate_enable_net]
  puts [format "clock gate enable: %s drives %s/GATE over %.0f um" [get_full_name $buffer] [$inst getName] \
    [expr { double($length) / $dbu }]]
}
