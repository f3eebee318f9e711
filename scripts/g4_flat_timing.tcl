# Flat timing of irbis_cfr_g4 across its levels

set root [file dirname [file dirname [file normalize [info script]]]]

# Read the cell and SRAM views alone: the stage blocks come in as their own netlists here, never as
# their abstract or timing views
set ::env(FLOW_SETTINGS) [file join $root flow settings.tcl]
source $root/flow/setup.tcl

set corner [lindex $flow_corners 0]
if {[llength $flow_corners] != 1} {
    error "load one corner at a time (FLOW_CORNERS), not $flow_corners"
}
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set block_netlist $::env(FLAT_BLOCK_NETLIST)
set block_spef $::env(FLAT_BLOCK_SPEF)
set output $::env(FLAT_REPORT)
set copies {u_lane0_stage1 u_lane1_stage1 u_lane0_stage2 u_lane1_stage2}

# Stop on a missing input, since a check that cannot run fails
foreach file [list $top_netlist $top_spef $block_netlist $block_spef] {
    if {![file exists $file] || [file size $file] == 0} {
        error "flat timing: input $file is missing or empty"
    }
}

# Link the top over the block's netlist, keeping the hierarchy so that each copy takes the block's
# parasitics under its own instance
read_technology
read_verilog $block_netlist
read_verilog $top_netlist
link_design -hier irbis_cfr

# Time the inputs of every gate one by one, as sign-off times the block
source $root/tools/timing_hooks.tcl
time_inputs_alone
set ::clock_tree_built 1
read_sdc [file join $root constraints irbis_cfr_g4.$mode.sdc]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
read_spef -corner $corner $top_spef
foreach copy $copies {
    read_spef -corner $corner -path $copy $block_spef
}
read_sdc [file join $root constraints irbis_cfr_g4.$mode.sdc]
puts "flat timing of irbis_cfr_g4, mode $mode, corner $corner"

# Sort the drivers that no SPEF annotates by level and reason. An output that reaches no load has
# no wire to extract: the spare cells, the adder outputs that synthesis leaves open and the unused
# half of each metal revision tie. A driver with a load and no parasitics is a miss, and a copy
# whose SPEF was not taken shows some 30,000 of them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [expr {[regexp {Found (\d+) unannotated drivers} $annotation -> count] ? $count : -1}]
set levels [concat $copies top]
set bare [dict create]
foreach level $levels {
    foreach reason {spare open loaded} {
        dict set bare $level $reason 0
    }
}
set listing [open [file rootname $output].unannotated.tsv w]
puts $listing "level\tdriver\tcell\treason"
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    set inst ""
    set cell port
    if {$pin eq ""} {
        set pin [get_ports $name]
    } else {
        set inst [$pin instance]
        set cell [get_property $inst ref_name]
    }

    # Find the loads on the driver's wire, leaving out its own cell's other pins. The timing graph
    # finds them across the copies' ports, and the net itself those of a constant driver.
    set net [get_nets -quiet -of_objects $pin]
    set wired [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
    set loads [lmap load [concat [get_fanout -from $pin -pin_levels 1 -flat] $wired] {
        if {[get_full_name $load] eq [get_full_name $pin]} continue
        if {$inst ne "" && ![$load is_top_level_port] && [$load instance] eq $inst} continue
        set load
    }]
    set level [expr {[regexp {^(u_lane\d_stage\d)/} $name -> copy] ? $copy : "top"}]
    if {[llength $loads]} {
        set reason loaded
    } elseif {[regexp {(^|/)spare_} $name]} {
        set reason spare
    } else {
        set reason open
    }
    dict set bare $level $reason [expr {[dict get $bare $level $reason] + 1}]
    puts $listing "$level\t[get_full_name $pin]\t$cell\t$reason"
}
close $listing
puts "sorted $unannotated drivers without parasitics into [file rootname $output].unannotated.tsv"

# Limits: skew on clk over all registers, and the port registers near their mean arrival
set skew_limit 60.0
set port_offset_limit 30.0

# Return the arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return {}
}

# Registers on port paths: the ends of timed inputs and the starts of outputs
set untimed {clk ring_clk rst_n ring_rst_n scan_en}
set inputs [lmap port [all_inputs] { if {[get_name $port] in $untimed} continue; set port }]
set port_registers [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_full_name [$pin instance]] 1
}

# Clock arrival at every register of clk, the blocks' included, and at the SRAMs apart
set top_times {}
set block_times {}
set port_times {}
set srams {}
set missing 0
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"] {
    set time [clock_arrival $pin clk]
    if {$time eq ""} {
        incr missing
        continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[string match fakeram* [get_property $inst ref_name]]} {
        lappend srams $time
        continue
    }
    if {[regexp {^u_lane\d_stage\d/} $name]} {
        lappend block_times $time
    } else {
        lappend top_times $time
    }
    if {[dict exists $port_registers $name]} {
        lappend port_times $time
    }
}
set all_times [concat $top_times $block_times]
if {[llength $block_times] == 0 || [llength $top_times] == 0} {
    error "flat timing: no registers of the blocks ([llength $block_times]) or of the top ([llength $top_times]) on clk"
}
proc figures {times} {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    list $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]
}
lassign [figures $all_times] low mean high skew
set port_mean [expr {[llength $port_times] ? [tcl::mathop::+ {*}$port_times] / [llength $port_times] : 0.0}]
set port_spread 0.0
foreach time $port_times {
    set port_spread [expr {max($port_spread, abs($time - $port_mean))}]
}

# Worst slack of each kind, and the paths behind it, also for the ends inside the copies alone
set setup [worst_slack -max]
set hold [worst_slack -min]
set block_ends [lmap pin [all_registers -data_pins] {
    if {[regexp {^u_lane\d_stage\d/} [get_full_name $pin]]} { set pin } else continue
}]
foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -to $block_ends -group_path_count 1 -sort_by_slack] 0]
    set block_worst($side) [expr {$path eq "" ? "INF" : [get_property $path slack]}]
}
report_checks -path_delay max -group_path_count 20 -format end > [file rootname $output].setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > [file rootname $output].hold.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file rootname $output].setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > [file rootname $output].hold_paths.rpt

set lines [list "Flat timing of irbis_cfr_g4 over [llength $copies] copies of cfr_stage, mode $mode, corner $corner" \
    "top $top_netlist, $top_spef" "block $block_netlist, $block_spef" ""]
lappend lines [format "setup WNS              %9.1f ps" $setup]
lappend lines [format "hold WNS               %9.1f ps" $hold]
lappend lines [format "inside the copies      %9.1f ps setup, %.1f ps hold" $block_worst(max) $block_worst(min)]
lappend lines [format "registers on clk       %9d (top %d, blocks %d, no arrival %d)" [llength $all_times] \
    [llength $top_times] [llength $block_times] $missing]
foreach {label times} [list "all registers" $all_times "top registers" $top_times "block registers" $block_times] {
    lassign [figures $times] part_low part_mean part_high part_skew
    lappend lines [format "%-22s min %7.1f mean %7.1f max %7.1f skew %6.1f ps" $label $part_low $part_mean $part_high $part_skew]
}
if {[llength $srams]} {
    lassign [figures $srams] sram_low sram_mean sram_high sram_skew
    lappend lines [format "%-22s min %7.1f mean %7.1f max %7.1f ps" "SRAM clock pins" $sram_low $sram_mean $sram_high]
}
lappend lines [format "port registers         %9d, mean %7.1f ps, largest offset %6.1f ps" [llength $port_times] $port_mean $port_spread]
lappend lines [format "offset of port mean from all registers' mean %6.1f ps" [expr {$port_mean - $mean}]]
lappend lines "drivers without parasitics $unannotated: spare outputs, open outputs and with a load by level"
foreach level $levels {
    lappend lines [format "  %-22s %5d %5d %5d" $level {*}[dict values [dict get $bare $level]]]
}

set failures {}
if {$skew > $skew_limit} {
    lappend failures [format "skew on clk %.1f ps over the limit of %.1f ps" $skew $skew_limit]
}
if {$port_spread > $port_offset_limit} {
    lappend failures [format "port registers spread %.1f ps about their mean, over %.1f ps" $port_spread $port_offset_limit]
}
if {$unannotated < 0} {
    lappend failures "no count of the drivers without parasitics"
}
foreach level $levels {
    set count [dict get $bare $level loaded]
    if {$count} {
        lappend failures "$count drivers of $level with a load and no parasitics"
    }
}
if {$missing} {
    lappend failures "$missing register clock pins without an arrival of clk"
}
if {$setup < 0} {
    lappend failures [format "setup misses by %.1f ps" [expr {-$setup}]]
}
if {$hold < 0} {
    lappend failures [format "hold misses by %.1f ps" [expr {-$hold}]]
}
lappend lines ""
foreach failure $failures {
    lappend lines "FAIL: $failure"
}
lappend lines [expr {[llength $failures] ? "FAIL: [llength $failures] limits missed" : "PASS"}]

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "wrote $output"
exit [expr {[llength $failures] ? 1 : 0}]
