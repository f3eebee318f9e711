# cfr_stage finishing

source [file join [file dirname [info script]] .. setup.tcl]
source $flow_dir/extraction.tcl
source $flow_dir/clock_nets.tcl
set ::clock_tree_built 1

# Read the routed database with its extracted wires, so that the final timing counts the port
# budgets from the mean clock arrival on them. Fill adds no wire.
read_stage $::env(FINISH_FROM) [list read_extracted_parasitics $results/6_final.spef]
set block [ord::get_db_block]

# Raise SLVT cells to LVT wherever the paths through them keep the threshold margin, the cells
# with most slack first. The repairs chose SLVT where it cost no area, which left more than a
# quarter of the block in SLVT. Each kit cell has the same pins and metal at every threshold, so
# the routed wires stay as they are.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach cell [get_cells *] {
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> vt] && ![string match spare_* [get_full_name $cell]]} {
            incr cells
            if {$vt eq "SL"} {
                incr slvt
            }
        }
    }
    expr {100.0 * $slvt / $cells}
}
set share_before [slvt_share]
set candidates {}
foreach cell [get_cells *] {
    if {![regexp {^(.*)_ASAP7_75t_SL$} [get_property $cell ref_name] -> base]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1 || [get_property $outputs is_clock]} continue
    set slack [get_property $outputs slack_max]
    if {$slack eq "INF"} {
        set slack 1e9
    }
    if {$slack > $threshold_recovery_margin} {
        lappend candidates [list $cell $base $outputs $slack]
    }
}
set raised 0
foreach item [lsort -real -decreasing -index 3 $candidates] {
    lassign $item cell base output
    replace_cell $cell ${base}_ASAP7_75t_L
    set slack [get_property $output slack_max]
    if {$slack ne "INF" && $slack < $threshold_recovery_margin} {
        replace_cell $cell ${base}_ASAP7_75t_SL
    } else {
        incr raised
    }
}
puts [format "thresholds: %d of %d SLVT cells raised to LVT, SLVT share %.1f %% before and %.1f %% after" \
    $raised [llength $candidates] $share_before [slvt_share]]

# Fill every gap in the rows with plain filler cells of all three threshold voltages, because a
# gap takes a filler of the implant beside it. Decap cells are left out, because their metal
# beside routed wires can break spacing.
filler_placement [concat {*}[lmap vt {L SL R} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# Save the final views before extraction, which drops the router's patches
write_stage 6_final
write_verilog $results/6_final.v

# Merge the cell layouts into the GDS. The kit ships no layout for the SRAMs, which stay black boxes.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL R} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
set cell_layouts [lmap vt {L SL R} { file join $platform gds asap7sc7p5t_28_${vt}_220121a.gds }]
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
puts [exec $klayout -zz -rd def=[file normalize $results/6_final.def] -rd gds=[file normalize $results/6_final.gds] \
    -rd lyt=$platform/KLayout/asap7.lyt -rd lefs=$lefs -rd cells=$cell_layouts -r $flow_dir/def_to_gds.py 2>@1]

# Final timing at both corners on extracted wires
read_extracted_parasitics $results/6_final.spef
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end > $reports/6_final.$corner.setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end > $reports/6_final.$corner.hold.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/6_final.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.limits.rpt

# Count cells and area without fill, and the cells by kind. The spare cells and the metal revision
# tie cells are counted apart from the others.
set cells 0
set spares 0
set ties 0
set area 0.0
set spare_area 0.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set kinds [dict create flops 0 "clock gates" 0 "clock buffers" 0 "hold buffers" 0 "other buffers" 0 \
    "QN inverters" 0 "other inverters" 0 logic 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set area [expr {$area + $cell_area}]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        incr spares
        set spare_area [expr {$spare_area + $cell_area}]
        continue
    }
    if {[string match u_regs.gen_revision* $name]} {
        incr ties
        continue
    }
    incr cells
    switch -glob -- [$master getName] {
        SDF* - DFF* { set kind flops }
        ICG* { set kind "clock gates" }
        BUF* {
            if {[string match clkbuf_* $name] || [string match sram_clock_buffer_* $name]} {
                set kind "clock buffers"
            } elseif {[string match hold* $name]} {
                set kind "hold buffers"
            } else {
                set kind "other buffers"
            }
        }
        INV* {
            set driver [net_driver [[$inst findITerm A] getNet]]
            set kind [expr {$driver ne "NULL" && [[$driver getMTerm] getName] eq "QN" ? "QN inverters" : "other inverters"}]
        }
        default { set kind logic }
    }
    dict incr kinds $kind
}
set lines [list \
    [format "setup WNS  %9.1f ps" $setup_wns] \
    [format "setup TNS  %9.1f ps" $setup_tns] \
    [format "hold WNS   %9.1f ps" $hold_wns] \
    [format "hold TNS   %9.1f ps" $hold_tns] \
    [format "cells      %9d" $cells] \
    [format "spare cells %8d" $spares] \
    [format "revision ties %6d" $ties] \
    [format "cell area  %9.1f um2" $area] \
    [format "spare area %9.1f um2" $spare_area]]
dict for {kind count} $kinds {
    lappend lines [format "  %-16s %7d" $kind $count]
}
set report [open $reports/6_final.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
