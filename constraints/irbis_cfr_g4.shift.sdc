# irbis_cfr_g4 scan shift mode

# Shift clock on the core clock pin
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift clock on the ring clock pin
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Propagate both clocks once the tree is built
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM macros have a typical view only. The library SRAM stands at the top and the others inside the
# stages, which the top times by the block's own views at each corner and flat timing reads whole.
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# DUC samples, west edge
set duc_inputs [get_ports duc_*]
set_input_delay {*}$core_outside -max 270 $duc_inputs
set_input_delay {*}$core_outside -min 0 $duc_inputs

# DPD link, east edge
set dpd_budget [expr {0.65 * $core_period}]
set dpd_inputs [get_ports dpd_thr_*]
set_input_delay {*}$core_outside -max $dpd_budget $dpd_inputs
set_input_delay {*}$core_outside -min 0 $dpd_inputs
set dpd_outputs [get_ports {dpd_valid dpd_data*}]
set_output_delay {*}$core_outside -max $dpd_budget $dpd_outputs
set_output_delay {*}$core_outside -min 0 $dpd_outputs

# Carrier symbol strobes, south edge
set sym_inputs [get_ports sym_*]
set_input_delay {*}$core_outside -max 340 $sym_inputs
set_input_delay {*}$core_outside -min 0 $sym_inputs

# Register ring, south edge
set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, half the period of the chain's clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# Scan enable, 30% of the shift period after clk. ring_clk carries the same shift clock in phase, so the flops and
# clock gates of both clocks are timed from this budget. The rest of the period covers the path through the gates at
# the chain ends to scan_out, and the half period that scan_out has outside.
set_input_delay {*}$core_outside -max [expr {0.3 * $core_period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]

# Both resets are asynchronous and enter only through their own reset synchronizers, so bound the wire to the
# first stage to one functional core period, as in functional mode, and drop hold, which a synchronizer does not need.
set functional_period 678.168
set_max_delay -ignore_clock_latency $functional_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Every path between clk and ring_clk registers ends in a two-flop synchronizer, either as a Gray-coded FIFO pointer
# or as a synchronized reset state, or is a FIFO word that is read only after its pointer has been synchronized. Bound
# each one to a functional core period, the same wire as in functional mode, and drop hold. The bounds start at the
# registers' clock pins rather than at the clocks, so that scan_en, whose budget counts from clk, keeps its setup and
# hold checks at the ring_clk flops and clock gates.
set core_registers [all_registers -clock clk -clock_pins]
set ring_registers [all_registers -clock ring_clk -clock_pins]
set_max_delay -ignore_clock_latency $functional_period -from $core_registers -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $functional_period -from $ring_registers -to [get_clocks clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $ring_registers -to [get_clocks clk]
