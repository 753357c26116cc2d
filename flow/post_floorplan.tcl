set scan_swap [file dirname [info script]]/scan_swap.tcl
if { [file exists $scan_swap] } {
  source $scan_swap

  # The swap rebuilds each flop, which takes it out of every exception that names it,
  # so the constraints are read again onto the rebuilt flops.
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}
