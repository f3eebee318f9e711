# irbis_cfr placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/padding.tcl
source $flow_dir/stitch.tcl
read_stage 2_5_spares
set block [[[ord::get_db] getChip] getBlock]
apply_padding

# Keep the spare cells and the metal revision tie cells out of repair
set_dont_touch [get_cells {spare_* u_regs.gen_revision*}]
set_dont_touch [get_nets {spare_* u_regs.revision*}]

# Global placement
global_placement -timing_driven -density 0.68

# Stand each DPD threshold input register beside its pin on the east edge. Their loads across the
# lanes pull them to the middle of the die, and the long wire from the pin left too small a window
# between the input budget's setup and hold there.
set core_east [[$block getCoreArea] xMax]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^u_output\.thr_(valid|select|value)(\\?\[\d+\\?\])?\$} [$inst getName] -> field index]} continue
    set port [dict get {valid dpd_thr_valid select dpd_thr_sel value dpd_thr_value} $field][string map {\\ {}} $index]
    lassign [[$block findBTerm $port] getFirstPinLocation] found pin_x pin_y
    set master [$inst getMaster]
    $inst setLocation [expr {$core_east - [$master getWidth] - 2 * [$master getHeight]}] $pin_y
    incr moved
}
if {$moved != 21} {
    error "$moved DPD threshold registers found beside their pins, expected 21"
}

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
