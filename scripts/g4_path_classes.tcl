# Worst paths of irbis_cfr_g4 by class

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl
source $root/flow/extraction.tcl

# Read a stage with the tree ideal before it is built, on extracted wires once routed
set stage $::env(PATHS_STAGE)
set corner [lindex $flow_corners 0]
if {[llength $flow_corners] != 1} {
    error "load one corner at a time (FLOW_CORNERS), not $flow_corners"
}
set ::clock_tree_built [expr {$stage ni {3_place}}]
read_db $results/$stage.odb
read_sdc $::env(FLOW_SDC)
set_parasitics
if {[file exists $results/$stage.spef] && $::clock_tree_built} {
    read_spef -corner $corner $results/$stage.spef
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}
read_sdc $::env(FLOW_SDC)

# Classes by start and end: the top's registers, the stage blocks, the ports
set blocks [get_cells {u_lane0_stage1 u_lane1_stage1 u_lane0_stage2 u_lane1_stage2}]
set block_inputs [get_pins -of_objects $blocks -filter "direction == input"]
set block_outputs [get_pins -of_objects $blocks -filter "direction == output"]
set registers [lmap cell [all_registers -edge_triggered] {
    if {[get_property $cell ref_name] eq "cfr_stage"} continue
    set cell
}]
set inputs [lmap port [all_inputs] { if {[get_name $port] in {clk ring_clk}} continue; set port }]
set classes [list \
    "top register to top register" [list -from $registers -to $registers] \
    "top register to block" [list -from $registers -to $block_inputs] \
    "block to top register" [list -from $block_outputs -to $registers] \
    "block to block" [list -from $block_outputs -to $block_inputs] \
    "input port to top register" [list -from $inputs -to $registers] \
    "input port to block" [list -from $inputs -to $block_inputs] \
    "top register to output port" [list -from $registers -to [all_outputs]] \
    "block to output port" [list -from $block_outputs -to [all_outputs]]]

proc worst {delay options} {
    set paths [find_timing_paths -path_delay $delay {*}$options -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return [list "" ""]
    }
    set path [lindex $paths 0]
    list [get_property $path slack] "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}

set lines [list "Worst paths of irbis_cfr_g4 at $stage, corner $corner, $wires" \
    [format "%-30s %10s %10s  %s" class "setup ps" "hold ps" "worst setup path"]]
foreach {name options} $classes {
    lassign [worst max $options] setup path
    lassign [worst min $options] hold
    lappend lines [format "%-30s %10s %10s  %s" $name \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}] $path]
}
set output $reports/paths.$stage.$corner.rpt
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
