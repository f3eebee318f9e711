# irbis_cfr final timing of one mode

source [file join [file dirname [info script]] setup.tcl]

# Read the final database with one mode's constraints. Each mode gets a session of its own,
# because constraints read over another mode's leave some checks timed wrongly. The parasitics
# come first, as in sign-off, so that the port budgets count from the mean clock arrival on them.
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_db $results/6_final.odb
set_parasitics
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
read_sdc [file join [file dirname $::env(FLOW_SDC)] $::env(FLOW_LEVEL).$mode.sdc]

set prefix $reports/6_final.$mode
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $prefix.$corner.setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $prefix.$corner.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt

set lines [list \
    [format "mode       %s" $mode] \
    [format "setup WNS  %9.1f ps" [worst_slack -max]] \
    [format "setup TNS  %9.1f ps" [total_negative_slack -max]] \
    [format "hold WNS   %9.1f ps" [worst_slack -min]] \
    [format "hold TNS   %9.1f ps" [total_negative_slack -min]] \
    [format "slew, capacitance and fanout violations %d %d %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]]
set report [open $prefix.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
set failed [expr {[worst_slack -max] < 0 || [worst_slack -min] < 0 || [sta::max_slew_violation_count] || \
    [sta::max_capacitance_violation_count] || [sta::max_fanout_violation_count]}]
exit $failed
