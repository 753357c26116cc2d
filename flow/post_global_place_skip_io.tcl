# Spares come first, so that their flops join the chains.
set spares [file dirname [info script]]/spares.tcl
if { [file exists $spares] } {
  source $spares
}

set scan_stitch [file dirname [info script]]/scan_stitch.tcl
if { [file exists $scan_stitch] } {
  source $scan_stitch
}

# supplies of the spares and of the buffers that stitching adds
global_connect
