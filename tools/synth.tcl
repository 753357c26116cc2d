set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
if {[info exists ::env(MACRO_CELLS)] && $::env(MACRO_CELLS) ne ""} {
    set macros $::env(MACRO_CELLS)
}
set top dtu_enc
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
    set top $::env(SYNTH_TOP)
}

set_thread_count 8

# libraries at the slow corner, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# wires from the technology
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells
# The platform bars these for layout. The clock gates that the RTL places stay, so OUT-012 names them.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers as written, for the equivalence and netlist checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ahb_hresetn}

# the RTL's LANES unless a trial names another
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    set parameters [list -parameter LANES=$::env(LANES)]
}
read_rtl -top $top {*}$parameters {*}$sources
# the functional constraints, or a speed grade's
set sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Synthesis times its cells 5% later than the constraints' late derate, to leave room for what placement and
# the clock tree lose.
set_timing_derate -late 1.10 -cell_delay

# the clock gates, select cells and tie cells of the RTL stay as instantiated
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ sg13g2_*}]

# each kept tie cell drives its own net, which a metal change can move
foreach tie [get_cells -hierarchical -filter {ref_name =~ sg13g2_tie*}] {
    set_dont_touch [get_nets -of_objects [get_pins -of_objects $tie -filter {direction == output}]]
}

synthesize -effort high -stages $out_dir/stages

report_results > $out_dir/$top.results.txt
report_estimate > $out_dir/$top.estimate.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
write_netlist $out_dir/$top.v
