# Diodes are put in with a margin below the antenna ratios, since the detailed routes can
# run longer on each layer than the global ones.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
