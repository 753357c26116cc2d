# clocks
create_clock -name core_clk -period 8.695 [get_ports core_clk]
create_clock -name ahb_clk -period 20.0 [get_ports ahb_hclk]

set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift and the reset synchronizer bypass are off in functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Revision C0's spare flops share region clock gates whose enable is a kept tie-low net and whose test enable is
# scan_en. The timer takes a gate's output as the clock AND its enable, without the test enable, so a tied-off gate
# would leave its spare flops unclocked even in shift, where scan_en opens it. A 1 on those enables times the spare
# flops behind an open gate in both modes: in shift as scan_en opens it, and in functional mode as a metal change that
# takes a spare flop and ties its gate's enable high will, so that each spare flop is timed before it is used.
set spare_gate_enables [get_pins -quiet clock_gate_spare_*/GATE]
if {[llength $spare_gate_enables] > 0} {
    set_case_analysis 1 $spare_gate_enables
}

# drivers and loads
set tone_outputs [get_ports {tone_valid[*] tone_first[*] tone_index[*] tone_load[*] tone_bits[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ahb_hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 $tone_outputs
set_load 0.010 [get_ports {dtu_ready[*] scan_out[*]}]
set_load 0.010 $ahb_outputs

set_max_fanout 8 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_clk]

# DTU links
set dtu_inputs [get_ports {dtu_valid[*] dtu_data[*] dtu_first[*]}]
set_input_delay {*}$core -max 3.9 $dtu_inputs
set_input_delay {*}$core -min 0.0 $dtu_inputs
set_output_delay {*}$core -max 3.9 [get_ports {dtu_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dtu_ready[*]}]

# tone links
set_input_delay {*}$core -max 4.3 [get_ports {tone_ready[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tone_ready[*]}]
set_output_delay {*}$core -max 4.3 $tone_outputs
set_output_delay {*}$core -min 0.0 $tone_outputs

# symbol strobes
set_input_delay {*}$core -max 3.9 [get_ports {sym_start[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sym_start[*]}]

# AHB-Lite slave and its reset
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$ahb -max 10.0 $ahb_inputs
set_input_delay {*}$ahb -min 0.0 $ahb_inputs
set_output_delay {*}$ahb -max 10.0 $ahb_outputs
set_output_delay {*}$ahb -min 0.0 $ahb_outputs

# test controls, held by case analysis above
set_input_delay {*}$core -max 3.9 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# scan chains, chain 8 on the AHB clock
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 3.9 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.9 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$ahb -max 3.9 [get_ports {scan_in[8]}]
set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ahb -max 3.9 [get_ports {scan_out[8]}]
set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[8]}]

# core reset
set_input_delay {*}$core -max 3.9 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
# core_rst_n is asserted asynchronously and released through the reset synchronizer, so it gets one core period and no hold check
set_max_delay 8.695 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asserted asynchronously and released through the reset synchronizer, so it gets one core period and no hold check
set_false_path -hold -from [get_ports core_rst_n]

# register bridge between the clocks
# Every path from one clock's registers and inputs to the other clock's registers is a crossing of the bridge: a
# synchronizer's first stage, or address and data held stable until the synchronized handshake loads them.
set core_inputs [get_ports {dtu_valid[*] dtu_data[*] dtu_first[*] tone_ready[*] sym_start[*]}]
foreach {launch capture inputs} [list ahb_clk core_clk $ahb_inputs core_clk ahb_clk $core_inputs] {
    set captured [dict create]
    foreach pin [concat [all_registers -clock $capture -data_pins] [all_registers -clock $capture -async_pins]] {
        dict set captured [get_full_name $pin] 1
    }
    set crossing_ends {}
    foreach pin [get_fanout -from [concat [all_registers -clock $launch -output_pins] $inputs] -endpoints_only] {
        if {[dict exists $captured [get_full_name $pin]]} {
            lappend crossing_ends $pin
        }
    }
    if {![llength $crossing_ends]} {
        continue
    }
    set crossing_starts [concat [all_registers -clock $launch] $inputs]
    # the clocks are asynchronous, so each crossing is bounded at one core period and has no hold check
    set_max_delay 8.695 -ignore_clock_latency -from $crossing_starts -to $crossing_ends
    # the clocks are asynchronous, so each crossing is bounded at one core period and has no hold check
    set_false_path -hold -from $crossing_starts -to $crossing_ends
}
