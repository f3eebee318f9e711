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
# Join the cells that scan stitching added after the grid stage, as the clock tree stage does later.
global_connect

# Draw the current of each copy of a hardened block at its supply pins, at the power that the block's
# own sign-off run measured
set copies {}
if {[llength $block_lefs]} {
    set figures [expr {[info exists ::env(BLOCK_SIGNOFF_FIGURES)] ? $::env(BLOCK_SIGNOFF_FIGURES) : ""}]
    if {[llength $figures] != 3 || ![string is double -strict [lindex $figures 0]]} {
        error "static drop: no power and drop of $block_master, which $::env(BLOCK_SIGNOFF_REPORT) gives once its power and ir checks pass"
    }
    lassign $figures block_power own_drop(VDD) own_drop(VSS)
    lassign $::env(DROP_LIMITS) top_limit total_limit
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $block_master} continue
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$block_power / 1000.0}] -corner slow
        lappend copies [$inst getName]
    }
}

set drops {}
foreach net {VDD VSS} {
    set options [expr {[llength $copies] ? [list -voltage_file $reports/3_place.$net.csv] : {}}]
    with_output_to_variable text { analyze_power_grid -net $net -corner slow {*}$options }
    regexp {Average IR drop\s*:\s*(\S+)} $text -> average
    regexp {Worstcase IR drop\s*:\s*(\S+)} $text -> worst
    lappend drops [format "static drop %s, mean %6.2f %%, worst %6.2f %%" $net [expr {100 * $average / 0.63}] [expr {100 * $worst / 0.63}]]
    set worst_drop($net) [expr {100 * $worst / 0.63}]
}

# Judge the top's grid on its own, and each copy's supply pins with the copy's own drop added
if {[llength $copies]} {
    foreach net {VDD VSS} {
        set handle [open $reports/3_place.$net.csv]
        gets $handle
        set worst_node($net) {}
        set most -1.0
        while {[gets $handle line] >= 0} {
            set fields [split $line ,]
            lassign [lrange $fields end-4 end] terminal layer x y voltage
            set name [join [lrange $fields 0 end-5] ,]
            set drop [expr {100 * ($net eq "VDD" ? 0.63 - $voltage : $voltage) / 0.63}]
            if {$name in $copies} {
                set pin_drop($name,$net) $drop
            } elseif {$drop > $most} {
                set most $drop
                set worst_node($net) [format "%s (%.3f, %.3f)" $name $x $y]
            }
        }
        close $handle
    }
    set failures {}
    foreach net {VDD VSS} {
        lappend drops [format "  worst %s node %s" $net $worst_node($net)]
        if {$worst_drop($net) > $top_limit} {
            lappend failures [format "FAIL: the top's grid drops %.3f %% on %s, over %.2f %%" $worst_drop($net) $net $top_limit]
        }
    }
    lappend drops [format "static drop at the copies' supply pins, each copy drawing %.2f mW, and with its own %.2f %% on VDD and %.2f %% on VSS" \
        $block_power $own_drop(VDD) $own_drop(VSS)]
    lappend drops [format "  %-16s %9s %9s %9s %9s" copy "VDD top" "VDD sum" "VSS top" "VSS sum"]
    foreach copy $copies {
        set row [format "  %-16s" $copy]
        foreach net {VDD VSS} {
            set sum [expr {$pin_drop($copy,$net) + $own_drop($net)}]
            append row [format " %7.2f %% %7.2f %%" $pin_drop($copy,$net) $sum]
            if {$sum > $total_limit} {
                lappend failures [format "FAIL: %s drops %.3f %% on %s with its own, over %.2f %%" $copy $sum $net $total_limit]
            }
        }
        lappend drops $row
    }
    if {[llength $failures]} {
        lappend drops {*}$failures
    } else {
        lappend drops [format "PASS: static drop within %.2f %% on the top's grid and %.2f %% with each copy's own" $top_limit $total_limit]
    }
    set report [open $reports/3_place.drop.rpt w]
    puts $report [join $drops \n]
    close $report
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
if {[llength $copies] && [llength $failures]} {
    error "static drop over its limit, see $reports/3_place.drop.rpt"
}
