# run by the router with HANDOFF_ODB, HANDOFF_SPEF, HANDOFF_CONSTRAINTS (one mode's SDC) and HANDOFF_SDC (the file written) set
foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CONSTRAINTS HANDOFF_SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "handoff sdc: $name is not set"
    exit 1
  }
}

# All three corners are loaded, so that the register chosen as each port budget's reference pin is
# the one nearest the mean clock arrival at every corner, as one file must serve them all.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow typ fast
foreach {corner cells macros} {slow slow_1p08V_125C slow_1p08V_125C typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty -corner $corner $memories/${macro}_$macros.lib
  }
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CONSTRAINTS)
write_sdc -no_timestamp $::env(HANDOFF_SDC)

# The timer names the first corner's library in every set_driving_cell, which a chip session at
# another corner does not hold, so the library is dropped and the cell is found by name.
set handle [open $::env(HANDOFF_SDC)]
set text [read $handle]
close $handle
set dropped [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set handle [open $::env(HANDOFF_SDC) w]
puts -nonewline $handle $text
close $handle
puts "handoff sdc: $::env(HANDOFF_SDC) from $::env(HANDOFF_CONSTRAINTS), library dropped from $dropped driving cells"
