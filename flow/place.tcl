# irbis_cfr placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/padding.tcl
source $flow_dir/stitch.tcl
read_stage 2_4_rules
set block [[[ord::get_db] getChip] getBlock]
apply_padding

# Global placement
global_placement -timing_driven -density 0.68

# Stitch the scan chains by location, 15 on clk and one on ring_clk
lassign [stitch_chains] core_lengths ring_lengths
puts "scan chains on clk: $core_lengths"
puts "scan chain on ring_clk: $ring_lengths"

# Buffer every port that switches, then repair slew, load and fanout
buffer_ports
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

set report [open $reports/3_place_scan.rpt w]
puts $report "chain lengths on clk: $core_lengths"
puts $report "chain length on ring_clk: $ring_lengths"
close $report

write_stage 3_place
