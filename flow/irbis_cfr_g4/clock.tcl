# irbis_cfr_g4 clock tree

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/padding.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/irbis_cfr_g4/stitch.tcl
source $flow_dir/irbis_cfr_g4/scan_reorder.tcl
source [file join $flow_dir .. tools layout_hooks.tcl]
read_stage 3_place
set db [ord::get_db]
set block [[$db getChip] getBlock]
set dbu [[$db getTech] getDbUnitsPerMicron]
apply_padding

# Keep the spare cells and the metal revision tie cells out of repair
set_dont_touch [get_cells {spare_* u_regs.gen_revision*}]
set_dont_touch [get_nets {spare_* u_regs.revision*}]

# Take the SRAM clock pins off their nets. The tree builder would otherwise put the SRAMs on a macro
# tree of their own, clocked well ahead of the registers that feed them. The stage blocks stay on
# the tree, which balances their clock pins with the insertion delay of their timing views.
set srams [dict create]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    dict set srams $inst [$pin getNet]
    $pin disconnect
}
puts "[dict size $srams] SRAM clock pins held back"

# Build both trees from LVT buffers, to the skew target of the core clock with room left for routing.
# The blocks' registers count as sinks at their clock pin plus the block's own insertion delay.
set clock_skew_target 50
set clock_sink_slew 75
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none \
    {*}[clock_tree_options $clock_skew_target $clock_sink_slew]

# Hang each SRAM on the register tree of its own clock domain, through a buffer of its own beside
# the clock pin, since that pin loads 25 fF, as much as fifty flops. The buffer is fed from two
# levels above the leaf nearest to the pin, so the SRAM is clocked ahead of the registers beside
# it. The earlier edge covers part of the 50 ps input hold and adds to the read path, whose data
# is registered at the pins with time to spare.
set sram_clock_levels 2
proc nearest_leaf {nets x y} {
    set best {}
    foreach net $nets {
        foreach iterm [register_clock_pins $net] {
            lassign [$iterm getAvgXY] found sink_x sink_y
            if {!$found} continue
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
    }
    lindex $best 1
}

set index 0
dict for {sram net} $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set leaf [nearest_leaf [clock_subtree $net] $pin_x $pin_y]
    if {$leaf eq ""} {
        error "[$sram getName]: no register shares its clock"
    }
    set master [$db findMaster [lindex $clock_buffers 1]]
    set feed $leaf
    set driver [net_driver $leaf]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        if {$driver eq "NULL" || ![is_clock_repeater [[[$driver getInst] getMaster] getName]]} break
        if {$level == 0} {
            set master [[$driver getInst] getMaster]
        }
        set feed [[[$driver getInst] findITerm A] getNet]
        set driver [net_driver $feed]
    }

    # Stand the buffer just outside the halo on the pin edge, and let legalization settle it
    set box [$sram getBBox]
    set offset [expr {round(($macro_halo + 0.5) * $dbu)}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $offset - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$index"]
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "  %-60s from %s" [$sram getName] [$feed getName]]
    incr index
}
global_connect

# Clock the stage-2 blocks one buffer later than the tree's balance. The paths from stage 1 to stage
# 2 run from a late register at stage 1's east edge to an early one behind hold buffers at stage 2's
# west edge, and flat timing found them 13 ps short at SS, while stage 2's paths to the top had 45 ps
# to spare and the skew over all registers stays within its limit.
set stage_delay_cell BUFx2_ASAP7_75t_SL
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master || ![string match *_stage2 [$inst getName]]} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set delay [insert_buffer -buffer_cell $stage_delay_cell -load_pins [get_pins [$inst getName]/clk] \
        -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]]
    puts "  [$inst getName]/clk one $stage_delay_cell later"
}
global_connect

# Clock the tracker's sum rings one buffer later than the tree's balance. The tree builder leaves
# the four rings' gated subtrees, 6,144 registers, as the earliest groups of the die, some 15 ps
# before the mean of the top's registers, while the decision datapath that writes each ring's
# entry row is clocked after it, and the rings' registers that head scan chains stand farthest from
# the mean of the port registers.
set ring_delay_cell BUFx2_ASAP7_75t_L
set ring_gates [lmap inst [$block getInsts] {
    if {[string match {u_tracker.gen_ring*.u_ring_gate.u_cell} [$inst getName]]} { set inst } else continue
}]
if {[llength $ring_gates] != 4} {
    error "[llength $ring_gates] clock gates of the sum rings, not 4"
}
foreach gate $ring_gates {
    regexp {gen_ring\\?\[(\d+)} [$gate getName] -> unit
    lassign [[$gate findITerm CLK] getAvgXY] found pin_x pin_y
    insert_buffer -buffer_cell $ring_delay_cell -load_pins [get_pins "[$gate getName]/CLK"] \
        -buffer_name u_tracker_ring${unit}_clock_delay -net_name u_tracker_ring${unit}_clock \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    puts "  [$gate getName]/CLK one $ring_delay_cell later"
}
global_connect

# Regroup the scan chains leaf by leaf. A link from one clock leaf to another needs hold buffers,
# because the arrivals of two leaves spread by more than a flop's clock to QN at the fast corner.
lassign [reorder_chains $core_chains $ring_chains] links_before links_after chain_lengths buffers_removed
puts "scan links between clock leaves: $links_before before the reorder, $links_after after"
puts "scan chain lengths: $chain_lengths, link buffers removed: $buffers_removed"

# Feed the scan enables of the chain-end gates from a buffer of their own at the scan_en pin, kept
# out of the repairs' buffer removal. On the shared net they stand behind the repairs' tree to
# thousands of scan enables, which may take longer than the 2 ns that mode shift leaves between the
# budgets of scan_en and scan_out.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set enable_buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_out_enable_buffer]
set enable_net [odb::dbNet_create $block scan_out_enable]
[$enable_buffer findITerm A] connect $scan_en_net
[$enable_buffer findITerm Y] connect $enable_net
for {set index 0} {$index < $core_chains + $ring_chains} {incr index} {
    set pin [[$block findInst "scan_out_gate_$index"] findITerm B]
    $pin disconnect
    $pin connect $enable_net
}
set core_box [$block getCoreArea]
$enable_buffer setLocation [expr {([$scan_en_box xMin] + [$scan_en_box xMax]) / 2}] [$core_box yMin]
$enable_buffer setPlacementStatus PLACED
$enable_buffer setDoNotTouch 1
global_connect
puts "scan_out gates fed from scan_out_enable_buffer"

# Hand the edited tree back to the repairs. After the SRAM feeds, the stage-2 delays and the enable
# buffer the tree is no longer the one that the tree builder left, and the repairs then keep every
# clock as it stands; taken over as it is, with the skew target as its limit, the repairs may move
# the clocks of late registers.
hand_back_clock_tree $clock_skew_target

# Give the trunks, the clock nets above the leaf level, the double width and
# spacing of the trunk rule. The routing steps hold them to M5 to M7.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach port {clk ring_clk} {
    dict for {net kind} [clock_network $block $port] {
        if {$kind eq "trunk"} {
            $net setNonDefaultRule $trunk_rule
            incr trunks
        }
    }
}
puts "$trunks clock trunk nets on the trunk rule"

# Legalize the new buffers, then time against the built tree. The SDC is read again, once the
# wires are estimated, so that the port budgets move to the mean clock arrival on them.
detailed_placement
set_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
report_clock_skew -setup > $reports/4_cts.skew.rpt
report_clock_skew -hold >> $reports/4_cts.skew.rpt
puts [format "after the tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Buffer the chain ends, which the reorder may have moved far from the scan pins
repair_design -slew_margin 10 -cap_margin 10

# Repair setup, then hold at both corners
price_slack $repair_slack_price
repair_timing -setup -setup_margin $clock_setup_margin
repair_timing -hold -hold_margin $clock_hold_margin
detailed_placement
check_placement -verbose

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_cts.ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/4_cts.paths.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/4_cts.hold.rpt
report_clock_skew -setup >> $reports/4_cts.skew.rpt
set lines [list \
    [format "setup WNS  %8.1f ps" $setup_wns] \
    [format "setup TNS  %8.1f ps" $setup_tns] \
    [format "hold WNS   %8.1f ps" $hold_wns] \
    "clock trunk nets $trunks" \
    "scan links between leaves $links_before before the reorder, $links_after after" \
    "scan chain lengths $chain_lengths" \
    [format "hold buffers %d" [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]]]
set report [open $reports/4_cts.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_stage 4_cts
