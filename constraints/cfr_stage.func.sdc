# cfr_stage functional mode

# Core clock
set core_period 678.168
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Propagate the clock once the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional operation keeps scan_en low, so that every scan flop loads its D input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros have a typical view only
foreach macro {fakeram7_256x32 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]

# Budgets for a source or destination register in the top or in the next stage: its clock to QN
# at SS (about 70 ps with the inverter), a buffered wire of up to 150 um to the pin (about 85 ps at
# 32 ohm and 0.17 fF a micron) and about 50 ps of margin, so 30% of the period. A top signal made by
# logic after its register, or one that ends in logic before its register, takes 35%.
set registered_budget [expr {0.30 * $core_period}]
set logic_budget [expr {0.35 * $core_period}]

# Samples in, west edge, from the input unit or the previous stage's output registers
set sample_inputs [get_ports {in_valid in_data[*] in_antenna[*]}]
set_input_delay {*}$core_outside -max $registered_budget $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs

# Samples out, east edge, to the next stage or the output unit
set sample_outputs [get_ports {out_valid out_data[*] out_antenna[*]}]
set_output_delay {*}$core_outside -max $registered_budget $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# Registers, reset, pulse builder and strobes, south edge
set registered_inputs [get_ports {rst rst_gate threshold[*] peak_window[*] bank_select pulse_valid tap_write[*]
    tap_index[*] tap_value[*] strobe[*] capture_address[*]}]
set_input_delay {*}$core_outside -max $registered_budget $registered_inputs
set_input_delay {*}$core_outside -min 0 $registered_inputs
set registered_outputs [get_ports {peak_dropped strobe_skipped[*] capture_data[*]}]
set_output_delay {*}$core_outside -max $registered_budget $registered_outputs
set_output_delay {*}$core_outside -min 0 $registered_outputs

# Drain and capture handshakes, south edge, decoded or selected in the top's logic. A release
# reaches capture_full and capture_tags through the capture unit's bank select, so that path gets
# what the two budgets and the derate on the reference register's clock leave, about 150 ps.
set handshake_inputs [get_ports {gen_drain[*] capture_read capture_release}]
set_input_delay {*}$core_outside -max $logic_budget $handshake_inputs
set_input_delay {*}$core_outside -min 0 $handshake_inputs
set handshake_outputs [get_ports {gen_idle[*] capture_full capture_tags[*]}]
set_output_delay {*}$core_outside -max $logic_budget $handshake_outputs
set_output_delay {*}$core_outside -min 0 $handshake_outputs

# Scan ports, half the period
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
