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

# Count cells by kind and threshold voltage
set kinds [dict create flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0 other 0]
set vt [dict create L 0 SL 0 R 0]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    switch -glob -- $name {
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
lappend lines [format "utilization             %9.2f %%" [dict get $use utilization]]
set report [open $reports/3_place.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
