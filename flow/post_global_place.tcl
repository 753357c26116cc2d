source [file dirname [info script]]/lanes.tcl

# DOUT registers free again for repair and legalization
foreach { lane macros } [lane_macros] {
  dict for { role macro } $macros {
    foreach register [dout_registers $macro] {
      [lindex $register 1] setPlacementStatus PLACED
    }
  }
}
