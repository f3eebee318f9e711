# irbis_cfr final timing

# Time the final layout in OpenROAD, whose timer and extraction sign-off uses, and read it from the
# final DEF, since OpenROAD cannot read the layout tool's database. On cfr_stage the layout tool's
# own timing read up to 31 ps apart from sign-off: it adds a delay where it takes the inputs of a
# gate to switch together, it times the clock of a port budget's reference register early on one
# side of a path and late on the other, and its extraction gives about 11% more wire capacitance.
set flow_dir [file dirname [file normalize [info script]]]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macros {fakeram7_256x32 fakeram_256x64 fakeram_256x128}
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
set spef $results/6_final.rcx.spef

# Extract the wires (TIMING_STEP=extract), or time one mode at one corner (TIMING_STEP=time)
set step $::env(TIMING_STEP)
if {$step ni {extract time}} {
    error "TIMING_STEP must be extract or time, not $step"
}

# Level settings; a hardened block adds its abstract and timing views
set block_lefs {}
set block_libs {}
source [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "$flow_dir/settings.tcl"}]

# Read one corner's cell, SRAM and block views, before the layout that links to them. Each corner
# is timed in a session of its own, as sign-off does, so that the constraints pick the port
# budgets' reference register at that corner alone.
if {$step eq "time"} {
    set mode $::env(TIMING_MODE)
    set corner $::env(TIMING_CORNER)
    set tag [dict get {slow SS typical TT fast FF} $corner]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    foreach vt {LVT SLVT RVT} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
        }
    }
    foreach macro $macros {
        read_liberty $lib_dir/$macro.lib
    }
    if {[dict exists $block_libs $corner]} {
        foreach lib [dict get $block_libs $corner] {
            read_liberty $lib
        }
    }
}

# Read the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
foreach lef $block_lefs {
    read_lef $lef
}
read_def $results/6_final.def

# Extract the routed wires once for every corner, since the kit has one set of extraction rules.
# The cuts take the platform's via resistance, which the technology LEF leaves out.
if {$step eq "extract"} {
    set handle [open $platform/setRC.tcl]
    set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $handle]]
    close $handle
    if {![llength $vias]} {
        error "no via resistance in $platform/setRC.tcl"
    }
    foreach {line via kohms} $vias {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kohms}]
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    puts "extracted $spef"
    exit 0
}

# Read the wires before the constraints, so that the port budgets count from the mean clock
# arrival on them
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(FLOW_SDC)] $::env(FLOW_LEVEL).$mode.sdc]
puts "timing mode $mode at $corner on $spef"

# Report the worst endpoints, the limits and a summary
set prefix $reports/6_final.$mode.$corner
report_checks -path_delay max -group_path_count 20 -format end > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $prefix.setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $prefix.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt

set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
set lines [list \
    [format "mode       %s" $mode] \
    [format "corner     %s" $corner] \
    [format "setup WNS  %9.1f ps" $setup] \
    [format "setup TNS  %9.1f ps" [total_negative_slack -max]] \
    [format "hold WNS   %9.1f ps" $hold] \
    [format "hold TNS   %9.1f ps" [total_negative_slack -min]] \
    [format "slew, capacitance and fanout violations %d %d %d" {*}$limits]]
set report [open $prefix.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
exit [expr {$setup < 0 || $hold < 0 || [tcl::mathop::+ {*}$limits] > 0}]
