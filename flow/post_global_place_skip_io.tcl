set scan_stitch [file dirname [info script]]/scan_stitch.tcl
if { [file exists $scan_stitch] } {
  source $scan_stitch

  # supplies of the buffers that stitching adds
  global_connect
}
