# irbis_cfr synthesis

# Take the output folder, the thread count and the RTL lists of design.json from the make include
lassign $argv out_dir threads rtl_files include_dirs
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set top $::env(FLOW_TOP)
set level $::env(FLOW_LEVEL)
puts "synthesis of level $level (module $top) into $out_dir with $threads threads"

set_thread_count $threads

# Read the slow corner, LVT first for the time unit and the flip-flops
set cell_libs {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty {*}$cell_libs

# Macro views last, since they are in ns and pF
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    read_liberty $lib_dir/$macro.lib
}

# Hardened blocks of the level stay instances of their module, timed by their slow views where
# the level gives them (SYNTH_BLOCKS and SYNTH_BLOCK_LIBS from the level's make include)
set blocks [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : {}}]
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : {}}]
foreach lib $block_libs {
    read_liberty $lib
}

# Read the cell and macro outlines for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar the weak cells, the scan flops, which the layout puts in itself, and the flops without a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its source name and polarity, so that later checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL in the order of design.json
set rtl_options [list -top $top]
foreach dir $include_dirs {
    lappend rtl_options -include $dir
}
foreach block $blocks {
    lappend rtl_options -blackbox $block
}
read_rtl {*}$rtl_options {*}$rtl_files
link_design

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# Clock gating and kept cells of the level
source [file join [file dirname [info script]] synth_$level.tcl]

# Build at high effort, which gave 3,900 fewer cells and 300 um2 less area in the routed block
# than the default, for under two minutes of synthesis
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
report_results
report_results > $out_dir/$level.results.rpt
report_estimate -path_count 4 > $out_dir/$level.estimate.rpt
report_checks -path_count 20 > $out_dir/$level.paths.rpt
report_cell_usage -flat > $out_dir/$level.usage.rpt
report_memories > $out_dir/$level.memories.rpt
write_netlist $out_dir/$level.synth.v
write_register_record -flat $out_dir/$level.registers.tsv

# Count cells by kind and threshold voltage
set counts [dict create total 0 flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 macros 0 ties 0 logic 0]
set vt_counts [dict create L 0 SL 0 R 0]
set vt_area [dict create L 0.0 SL 0.0 R 0.0]
set total_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts total
    if {$master in $blocks} {
        dict incr counts blocks
        continue
    }
    if {[string match fakeram* $master]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set total_area [expr {$total_area + $area}]
    switch -glob -- $master {
        DFF* - SDF* { dict incr counts flops }
        DHL* - DLL* { dict incr counts latches }
        ICG* { dict incr counts clock_gates }
        BUF* - HB* { dict incr counts buffers }
        INV* { dict incr counts inverters }
        TIE* { dict incr counts ties }
        default { dict incr counts logic }
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
        dict incr vt_counts $vt
        dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
    }
}
set cells [expr {[dict get $counts total] - [dict get $counts macros] - ([dict exists $counts blocks] ? [dict get $counts blocks] : 0)}]
set lines [list "$level synthesized cell count" ""]
dict for {kind count} $counts {
    lappend lines [format "%-12s %8d" $kind $count]
}
lappend lines "" [format "%-12s %10.1f um2" "cell area" $total_area] [format "%-12s %10.1f um2" "macro area" $macro_area] ""
foreach vt {L SL R} {
    set share [expr {$cells ? 100.0 * [dict get $vt_counts $vt] / $cells : 0.0}]
    lappend lines [format "%-12s %8d cells %5.1f%% %10.1f um2" "${vt}VT" [dict get $vt_counts $vt] $share [dict get $vt_area $vt]]
}
set report [open $out_dir/$level.cells.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
