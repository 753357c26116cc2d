# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails join the TopMetal1 straps directly, since Metal5 runs parallel to them. The
# chip feeds the block where its TopMetal2 straps, 151.2 um apart for each net, cross
# these straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# A memory's VDD! pins cover only its lowest 39 um (47 um in the DFB), so a pair of
# straps every 30 um reaches them in either orientation. West-east signals cross the
# memories on Metal5 between the pairs.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.0 -pitch 30.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
