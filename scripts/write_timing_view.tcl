# run by the router with VIEWS_ODB, VIEWS_SPEF, VIEWS_SDC, VIEWS_LIBERTY, VIEWS_LIBRARY, VIEWS_CELL and VIEWS_MODEL set
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# The port budgets are measured on the built tree, so the constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) $::env(VIEWS_MODEL)
