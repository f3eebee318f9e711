# cfr_stage placement

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/padding.tcl
source $flow_dir/stitch.tcl
source [file join $flow_dir .. tools layout_hooks.tcl]
read_stage 2_5_spares
set block [[[ord::get_db] getChip] getBlock]
apply_padding

# Keep the spare cells out of repair
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# Global placement
global_placement -timing_driven -density 0.68

# Buffer every port that switches, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks, so that the tree starts from a netlist that meets the period.
# Unrepaired, the placement missed by 83.5 ps in the adders of the peak detector and generators.
# The chains are stitched after this repair, because its inverter pairs on a QN net that also
# fed a scan input would stand in the chain.
price_slack $repair_slack_price
repair_timing -setup -setup_margin 0

# Stitch the scan chains by location, all on clk, and repair the links
lassign [stitch_chains] core_lengths ring_lengths
puts "scan chains on clk: $core_lengths"

# The ports were buffered before the stitch, which hangs the chain end gates on the scan_en port
# and the scan_out ports on those gates. Move the gates to the buffered scan_en and put a buffer
# at each scan_out port.
set enable_port [[$block findBTerm scan_en] getNet]
set enable_buffers [lmap iterm [$enable_port getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { $iterm getInst } else continue
}]
if {[llength $enable_buffers] != 1} {
    error "scan_en drives [llength $enable_buffers] port buffers, expected one"
}
set enable_buffered [[[lindex $enable_buffers 0] findITerm Y] getNet]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set enable [[$block findInst "scan_out_gate_$chain"] findITerm B]
    $enable disconnect
    $enable connect $enable_buffered
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] \
        -buffer_name scan_output

    # Name the port's net after the port, so that the netlist needs no assign statement
    set port [$block findBTerm "scan_out\[$chain\]"]
    [$port getNet] rename [$port getName]
}
estimate_parasitics -placement
repair_design

# Win back the setup that the links' load took, by sizes and thresholds alone. Without the move
# list the repair still put inverter pairs into the links.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence {size vt_swap}

# Legalize
detailed_placement
check_placement -verbose

set report [open $reports/3_place_scan.rpt w]
puts $report "chain lengths on clk: $core_lengths"
close $report

write_stage 3_place
