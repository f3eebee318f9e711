# Worst setup and hold paths at one corner

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl

# Read the final database on the parasitics given or our own extraction, then one mode's
# constraints, as sign-off does, so that the port budgets count from the mean arrival on them
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set corner [lindex $flow_corners 0]
if {[llength $flow_corners] != 1} {
    error "load one corner at a time (FLOW_CORNERS), not $flow_corners"
}
set ::clock_tree_built 1
read_db $results/6_final.odb
set_parasitics
set spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$results/6_final.spef"}]
read_spef -corner $corner $spef
read_sdc [file join $root constraints irbis_cfr.$mode.sdc]
puts "timing $mode at $corner on $spef"

# Write the twenty worst endpoints of each kind, in full and as a list. PATHS_FROM may name input
# ports, and then only the paths that start at them count.
set prefix $reports/worst_paths.$mode.$corner
set from {}
if {[info exists ::env(PATHS_FROM)] && $::env(PATHS_FROM) ne ""} {
    set ports [get_ports $::env(PATHS_FROM)]
    if {![llength $ports]} {
        error "no port matches PATHS_FROM $::env(PATHS_FROM)"
    }
    set from [list -from $ports]
    append prefix .from_[regsub -all {[^A-Za-z0-9_]} $::env(PATHS_FROM) _]
}
foreach {kind delay} {setup max hold min} {
    report_checks -path_delay $delay {*}$from -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $prefix.$kind.rpt
    report_checks -path_delay $delay {*}$from -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format end > $prefix.$kind.ends.rpt
    set worst [worst_slack -$delay]
    if {[llength $from]} {
        set paths [find_timing_paths -path_delay $delay {*}$from -group_path_count 1]
        if {![llength $paths]} {
            error "no $kind path starts at $::env(PATHS_FROM)"
        }
        set worst [get_property [lindex $paths 0] slack]
    }
    puts [format "worst %s slack %.1f ps, %s" $kind $worst $prefix.$kind.rpt]
}
