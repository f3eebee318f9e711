# irbis_cfr routed ECO

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/padding.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/extraction.tcl
source [file join $flow_dir .. tools layout_hooks.tcl]
set ::clock_tree_built 1

# Time on sign-off's parasitics where a folder of them is given, else on our own extraction
proc read_parasitics {} {
    if {[info exists ::env(ECO_SPEF_DIR)]} {
        foreach corner {slow fast} {
            read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
        }
        puts "parasitics from $::env(ECO_SPEF_DIR)"
    } else {
        read_extracted_parasitics $::results/6_1_eco.spef
    }
}

# Time each gate's inputs one by one where the level asks for it, as sign-off does
if {[info exists eco_inputs_alone] && $eco_inputs_alone} {
    source [file join $flow_dir .. tools timing_hooks.tcl]
    time_inputs_alone
}
read_stage 5_2_route read_parasitics
set block [ord::get_db_block]
apply_padding
hold_net_layers [clock_trunks $block] $clock_trunk_layers

# Level's own timing settings for the ECO
if {[info exists ::env(ECO_LEVEL_TIMING)]} {
    source $::env(ECO_LEVEL_TIMING)
}

# Keep the spare cells and the metal revision tie cells out of repair
set_dont_touch [get_cells {spare_* u_regs.gen_revision*}]
set_dont_touch [get_nets {spare_* u_regs.revision*}]

# Clock trunks that the router took below M5 away from their pins
proc low_trunks {} {
    set nets {}
    foreach name [clock_trunks $::block] {
        set net [$::block findNet $name]
        if {[llength [trunk_wire_below_m5 $net]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Route the clock trunks that lie below M5 again, each at the default width, up to three times.
# A floor of M5 for the whole route also bound the neighbours that the router moved, and left 14
# clock nets open where it had 15 trunks to mend (frozen11). The double width of the trunk rule is
# what a crowded channel could not give them on M5 to M7.
proc mend_trunks {} {
    for {set round 1} {$round <= 3} {incr round} {
        set trunks [low_trunks]
        if {![llength $trunks]} break
        global_route -start_incremental
        foreach net $trunks {
            $net setNonDefaultRule NULL
            odb::dbWire_destroy [$net getWire]
            puts "round $round: route again [$net getName] at the default width"
        }
        global_route -end_incremental
        detailed_route -output_drc $::reports/6_1_eco.trunks.drc.rpt -droute_end_iter 64 -verbose 1
    }
}

# Worst setup and hold slack, and the counts of limit violations, router markers and low trunks
proc violations {} {
    dict create \
        trunks [llength [low_trunks]] \
        setup [worst_slack -max] \
        hold [worst_slack -min] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count] \
        drc [lindex [drc_counts $::reports/6_1_eco.check.rpt] 0]
}

proc clean {found} {
    expr {[dict get $found setup] >= $::eco_setup_target && [dict get $found hold] >= $::eco_hold_target &&
        [dict get $found slew] == 0 &&
        [dict get $found capacitance] == 0 && [dict get $found fanout] == 0 && [dict get $found drc] == 0 &&
        [dict get $found trunks] == 0}
}

# Mend the low trunks first, so that the repair times the clock on its final wires
if {[llength [low_trunks]]} {
    mend_trunks
    read_parasitics
}
set before [violations]
puts "before the ECO: $before"
if {[clean $before]} {
    puts "nothing to mend, the routed database passes unchanged"
    write_stage 6_1_eco
    exit
}

# Record every cell's master and place and every net's pins, to find what the repair touches
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins [dict create]
foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
}

# Repair on the routed wires, inside an incremental global route, up to the release margins. A
# level's timing settings may first move clocks (level_clock_mend).
global_route -start_incremental
if {[llength [info procs level_clock_mend]]} {
    level_clock_mend
}
if {[dict get $before slew] || [dict get $before capacitance] || [dict get $before fanout]} {
    repair_design -slew_margin 10 -cap_margin 10
}
price_slack $repair_slack_price
if {[dict get $before setup] < $eco_setup_target} {
    repair_timing -setup -setup_margin $eco_setup_target
}
if {[dict get $before hold] < $eco_hold_target} {
    repair_timing -hold -hold_margin $eco_hold_target \
        -setup_margin [expr {[info exists eco_hold_setup_margin] ? $eco_hold_setup_margin : $eco_setup_target}]
}
if {[llength [info procs level_hold_mend]]} {
    level_hold_mend
}

# Legalize only new and resized cells, with every other cell locked while the placer runs
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or whose cells moved or changed size
set touched_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend touched_cells $inst
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
    if {!$changed} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
foreach net [low_trunks] {
    odb::dbWire_destroy [$net getWire]
    puts "route again [$net getName], a clock trunk with wire below M5"
    incr rerouted
}
global_route -end_incremental
puts "[llength $touched_cells] cells new, moved or resized, $rerouted nets to route again"

# Route the touched nets and mend what the router leaves
detailed_route -output_drc $reports/6_1_eco.drc.rpt -droute_end_iter 64 -verbose 1

mend_trunks
global_connect
check_placement -verbose
write_stage 6_1_eco

read_parasitics
set after [violations]
set report [open $reports/6_1_eco.rpt w]
puts $report "before $before"
puts $report "after  $after"
puts $report "cells touched [llength $touched_cells], nets routed again $rerouted"
close $report
puts "after the ECO: $after"
if {![clean $after]} {
    puts "the ECO left violations, see $reports/6_1_eco.rpt"
}
