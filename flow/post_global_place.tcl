source [file dirname [info script]]/lanes.tcl

# DOUT registers free again for repair and legalization
foreach { lane macros } [lane_macros] {
  dict for { role macro } $macros {
    foreach register [dout_registers $macro] {
      [lindex $register 1] setPlacementStatus PLACED
    }
  }
}

# port registers of lanes of one row likewise
if { $::lane_tables == 1 } {
  foreach pair [port_registers] {
    [lindex $pair 0] setPlacementStatus PLACED
  }
}

# buffer trees of the resets and of scan_en, by location
if { [env_var_equals FANOUT_TREES 1] } {
  source [file dirname [info script]]/fanout_trees.tcl
}
