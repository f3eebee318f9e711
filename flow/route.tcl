# irbis_cfr routing

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/padding.tcl
source $flow_dir/clock_nets.tcl
source $flow_dir/extraction.tcl
source [file join $flow_dir .. tools layout_hooks.tcl]
set ::clock_tree_built 1
set step $::env(ROUTE_STEP)

proc report_timing_summary {stage} {
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    report_checks -path_delay max -group_path_count 20 -format end > $::reports/$stage.ends.rpt
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $::reports/$stage.paths.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $::reports/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.limits.rpt
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup_wns $setup_tns $hold_wns]
    return [list $setup_wns $setup_tns $hold_wns]
}

# Hold the clock trunks to their layers. The router's own clock layer range takes a net that
# drives only clock gates for a leaf.
proc hold_trunks {} {
    hold_net_layers [clock_trunks [ord::get_db_block]] $::clock_trunk_layers
}

if {$step eq "global"} {
    read_stage 4_cts
    apply_padding
    hold_trunks

    # Keep the spare cells and the metal revision tie cells out of repair
    set_dont_touch [get_cells {spare_* u_regs.gen_revision*}]
    set_dont_touch [get_nets {spare_* u_regs.revision*}]

    # Global route. The reserved tracks on M6 and M7 are obstructions, which the router counts
    # out of those layers' capacity. It stops with an error where a gcell edge needs more tracks
    # than it has, and lists the edges that only exceed the derated capacity.
    set_global_routing_layer_adjustment M2-M7 0.25
    set congestion $reports/5_1_grt.congestion.rpt
    global_route -congestion_report_file $congestion -verbose
    estimate_parasitics -global_routing
    report_timing_summary 5_1_grt_before_repair

    # Even out the clock trees on the global routes, where the level's settings give a bound on
    # all skew for it (route_clock_skew, in ps). The tree stage balances on wires estimated from
    # the placement, which the global routes may not bear out.
    if {[info exists ::route_clock_skew]} {
        even_out_clock_trees $::route_clock_skew
        estimate_parasitics -global_routing
        report_timing_summary 5_1_grt_clocks
    }

    # Repair on global routes, then legalize and bring the touched routes up to date. A level's
    # settings may first change its clocks on the global routes (level_route_clocks).
    global_route -start_incremental
    if {[llength [info procs ::level_route_clocks]]} {
        level_route_clocks
        estimate_parasitics -global_routing
        report_timing_summary 5_1_grt_level_clocks
    }
    repair_design -slew_margin 10 -cap_margin 10
    price_slack $repair_slack_price
    repair_timing -setup -setup_margin $route_setup_margin {*}[route_setup_options]
    repair_timing -hold -hold_margin $route_hold_margin -setup_margin $route_setup_margin
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    lassign [report_timing_summary 5_1_grt] setup_wns setup_tns hold_wns

    set crowded [report_entries $congestion]
    set report [open $reports/5_1_grt.rpt w]
    puts $report [format "setup WNS  %8.1f ps\nsetup TNS  %8.1f ps\nhold WNS   %8.1f ps\nedges over derated capacity %d" \
        $setup_wns $setup_tns $hold_wns $crowded]
    close $report

    # Stop short of detailed routing while setup still misses by more than 2% of the core period,
    # since repair on routed wires gains far less than at global route. A level's settings may
    # allow more (route_setup_floor, a share of the period).
    set floor_share [expr {[info exists ::route_setup_floor] ? $::route_setup_floor : 0.02}]
    set floor [expr {-$floor_share * [get_property [get_clocks clk] period]}]
    if {$setup_wns < $floor} {
        error [format "setup misses by %.1f ps at global route, more than %.1f ps, so the design is not routed" \
            [expr {-$setup_wns}] [expr {-$floor}]]
    }
    write_stage 5_1_grt
} elseif {$step eq "detailed"} {
    read_stage 5_1_grt
    apply_padding
    hold_trunks

    # Detailed route on the guides of the global route
    set drc_file $reports/5_2_route.drc.rpt
    detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1

    # Antennas: repair with bridges on the detailed routes, then route the touched nets again
    set antennas [check_antennas -report_file $reports/5_2_route.antenna.rpt]
    if {$antennas} {
        repair_antennas -jumper_only
        detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
        set antennas [check_antennas -report_file $reports/5_2_route.antenna.rpt]
    }

    # Save before extraction, which drops the router's patches, then time on extracted wires at
    # both corners
    lassign [drc_counts $reports/5_2_route.check.rpt] violations supply_markers
    write_stage 5_2_route
    read_extracted_parasitics $results/5_2_route.spef
    lassign [report_timing_summary 5_2_route] setup_wns setup_tns hold_wns
    set report [open $reports/5_2_route.rpt w]
    puts $report [format "setup WNS  %8.1f ps\nsetup TNS  %8.1f ps\nhold WNS   %8.1f ps\nDRC        %8d\nantennas   %8d" \
        $setup_wns $setup_tns $hold_wns $violations $antennas]
    puts $report "markers between supplies and blockages $supply_markers"
    close $report
} else {
    error "ROUTE_STEP must be global or detailed, not $step"
}
