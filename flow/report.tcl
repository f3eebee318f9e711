# irbis_cfr placed timing report

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../scripts/utilization.tcl
read_stage 3_place
set block [[[ord::get_db] getChip] getBlock]
estimate_parasitics -placement

# Slack at the slow corner, with ideal clocks until the tree is built
set setup_wns [worst_slack -max -corner slow]
set setup_tns [total_negative_slack -max -corner slow]
report_checks -path_delay max -corner slow -group_path_count 30 -format end > $reports/3_place.ends.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 1 > $reports/3_place.paths.rpt
report_check_types -violators > $reports/3_place.checks.rpt

# Sum the failing endpoints by unit, a lane and stage counting as one unit
report_checks -path_delay max -corner slow -group_path_count 100000 -format end -slack_max 0 > $reports/3_place.failing.rpt
set units [dict create]
set failing [open $reports/3_place.failing.rpt]
while {[gets $failing line] >= 0} {
    if {![regexp {^(\S+)/\S+ .* (-[0-9.]+) \(VIOLATED\)} $line -> instance slack]} continue
    regexp {^(u_lane\d_stage\d\.[^.\[]+|[^.\[]+)} $instance -> unit
    if {[dict exists $units $unit]} {
        lassign [dict get $units $unit] count worst total
        dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    } else {
        dict set units $unit [list 1 $slack $slack]
    }
}
close $failing

# Estimate the static drop on each rail from the power at default activity. Before the clock tree, each
# clock gate and clock port buffer carries the power of its whole clock net, so the worst points lie there.
set drops {}
foreach net {VDD VSS} {
    with_output_to_variable text { analyze_power_grid -net $net -corner slow }
    regexp {Average IR drop\s*:\s*(\S+)} $text -> average
    regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> worst
    lappend drops [format "static drop %s, mean %6.2f %%, worst %6.2f %%" $net [expr {100 * $average / 0.63}] [expr {100 * $worst / 0.63}]]
}

# Count cells by kind and threshold voltage
set kinds [dict create flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0 spares 0 other 0]
set vt [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set kind [expr {[string match spare_* [$inst getName]] ? "spare" : $name}]
    switch -glob -- $kind {
        spare { dict incr kinds spares }
        SDF* - DFF* { dict incr kinds flops }
        ICG* { dict incr kinds clock_gates }
        BUF* - HB* { dict incr kinds buffers }
        INV* { dict incr kinds inverters }
        TAPCELL* { dict incr kinds taps }
        fakeram* { dict incr kinds macros }
        default { dict incr kinds other }
    }
    if {![string match TAPCELL* $name] && [regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavor]} {
        dict incr vt $flavor
    }
}
set cells [expr {[dict get $vt L] + [dict get $vt SL] + [dict get $vt R]}]
set use [design_utilization $block]

set lines [list \
    [format "setup WNS, slow corner  %9.1f ps" $setup_wns] \
    [format "setup TNS, slow corner  %9.1f ps" $setup_tns] \
    [format "cells without taps      %9d" $cells]]
dict for {kind count} $kinds {
    lappend lines [format "  %-21s %9d" $kind $count]
}
foreach flavor {L SL R} {
    lappend lines [format "%-4s cells %17d  %5.1f %%" ${flavor}VT [dict get $vt $flavor] [expr {100.0 * [dict get $vt $flavor] / $cells}]]
}
set synthesized [[odb::dbDoubleProperty_find $block synthesized_cell_area] getValue]
set defined [expr {100.0 * ($synthesized + [dict get $use tap_area] + [dict get $use macro_area]) / [dict get $use core_area]}]
lappend lines [format "utilization              %8.2f %%" $defined]
lappend lines [format "  with all placed cells  %8.2f %%" [dict get $use utilization]]
lappend lines {*}$drops
lappend lines "" "failing endpoints by unit, slow corner" [format "  %-36s %6s %9s %11s" unit ends "WNS ps" "TNS ps"]
foreach {unit figures} [lsort -stride 2 -index {1 1} -real $units] {
    lappend lines [format "  %-36s %6d %9.1f %11.1f" $unit {*}$figures]
}
set report [open $reports/3_place.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
