set scan_swap [file dirname [info script]]/scan_swap.tcl
if { [file exists $scan_swap] } {
  source $scan_swap

  # The swap rebuilds each flop, which takes it out of every exception that names it,
  # so the constraints are read again onto the rebuilt flops.
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}

# The kept cells carry the respin's nets. Placement merges tie cells that serve like loads
# and the repair after the clock tree rebuilds logic cones, and either can remove one, so
# they are marked before placement.
set kept_masters {sg13g2_tiehi sg13g2_tielo sg13g2_inv_1 sg13g2_and2_1 sg13g2_mux2_1}
set kept_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {*.u_cell} [$inst getName]] && [lsearch -exact $kept_masters [[$inst getMaster] getName]] >= 0 } {
    $inst setDoNotTouch 1
    incr kept_count
  }
}
puts "kept cells marked: $kept_count"
