# Clock skew and insertion delay report

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl
source $root/flow/extraction.tcl

# Read the database with the tree built, on extracted wires once it is routed
set layout $::env(CHECK_LAYOUT)
set output [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$reports/clock_report.txt"}]
puts "checking $layout"
read_db $layout
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    read_extracted_parasitics [file rootname $output].spef
    set wires "extracted wires"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from the placement"
}

# Limits: skew on the core clock, and registers on port paths near the mean arrival
set skew_limit(clk) 60.0
set skew_limit(ring_clk) 60.0
set port_offset_limit 30.0

# Return the arrival of a rising clock edge at a pin, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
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
    dict set port_registers [get_name [$pin instance]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_registers [get_name [$pin instance]] 1
}

# The clocks of the level: a stage block has clk alone
set clocks [lmap name {clk ring_clk} { if {[llength [get_clocks -quiet $name]]} { set name } else continue }]
if {![llength $clocks]} {
    error "no clock of the level is defined in $::env(FLOW_SDC)"
}

# Hardened blocks: each copy stands for the block's registers, at its clock pin's arrival plus the
# registers' insertion delay that the block's views give for each corner
set block_insertion [dict create]
if {[info exists block_master]} {
    set handle [open $block_view_dir/clock_insertion.txt]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\w+)\s+registers\s+(\d+)\s+min\s+([-0-9.]+)\s+mean\s+([-0-9.]+)\s+max\s+([-0-9.]+)} $line \
                -> corner count low mean high]} {
            dict set block_insertion $corner [list $count $low $mean $high]
        }
    }
    close $handle
    foreach corner $flow_corners {
        if {![dict exists $block_insertion $corner]} {
            error "$block_view_dir/clock_insertion.txt has no insertion delay of the block's registers at $corner"
        }
    }
}

set lines [list "Clock trees of $layout, $wires" ""]
set failures 0
foreach clock $clocks {
    set registers [all_registers -clock $clock -edge_triggered]
    set pins [get_pins -of_objects $registers -filter "is_clock"]
    set block_pins [lmap pin $pins {
        if {[info exists block_master] && [get_property [$pin instance] ref_name] eq $block_master} { set pin } else continue
    }]
    if {[llength $block_pins]} {
        lassign [dict get $block_insertion [lindex $flow_corners 0]] block_registers
        lappend lines "$clock: [llength $pins] register, SRAM and block clock pins,\
            [llength $block_pins] blocks standing for [expr {[llength $block_pins] * $block_registers}] registers"
    } else {
        lappend lines "$clock: [llength $pins] register and SRAM clock pins"
    }
    lappend lines [format "  %-7s %9s %9s %9s %9s %14s %12s" corner min mean max skew "port offset" "SRAM offset"]
    foreach corner $flow_corners {
        set flops {}
        set srams {}
        set port_times {}
        set block_times {}
        set block_count 0
        set block_sum 0.0
        foreach pin $pins {
            set time [clock_arrival $pin $clock $corner]
            if {$time eq ""} continue
            set inst [$pin instance]
            if {[get_property $inst ref_name] in $macros} {
                lappend srams $time
                continue
            }
            if {$pin in $block_pins} {
                lassign [dict get $block_insertion $corner] count low mean high
                lappend block_times [expr {$time + $low}] [expr {$time + $high}]
                incr block_count $count
                set block_sum [expr {$block_sum + $count * ($time + $mean)}]
                continue
            }
            lappend flops $time
            if {[dict exists $port_registers [get_name $inst]]} {
                lappend port_times $time
            }
        }
        set low [tcl::mathfunc::min {*}$flops {*}$block_times]
        set high [tcl::mathfunc::max {*}$flops {*}$block_times]
        set mean [expr {([tcl::mathop::+ 0.0 {*}$flops] + $block_sum) / ([llength $flops] + $block_count)}]
        set port_offset 0.0
        foreach time $port_times {
            set port_offset [expr {max($port_offset, abs($time - $mean))}]
        }
        set sram_offset 0.0
        foreach time $srams {
            if {abs($time - $mean) > abs($sram_offset)} {
                set sram_offset [expr {$time - $mean}]
            }
        }
        set skew [expr {$high - $low}]
        lappend lines [format "  %-7s %9.1f %9.1f %9.1f %9.1f %14.1f %12.1f" $corner $low $mean $high $skew $port_offset $sram_offset]
        if {$skew > $skew_limit($clock) || $port_offset > $port_offset_limit} {
            incr failures
            lappend lines "  FAIL at $corner: skew limit $skew_limit($clock) ps, port registers within $port_offset_limit ps of the mean"
        }
    }
    lappend lines ""
}
lappend lines "Times in ps, midway between early and late arrival. Skew and mean are taken over the registers," \
    "with the SRAM clock pins shown apart as their largest offset from the mean."
if {[dict size $block_insertion]} {
    lappend lines "A block's registers count from its clock pin's arrival with the insertion delay of\
        $block_view_dir/clock_insertion.txt."
}
lappend lines "" "Skew between registers joined by a path, with uncertainty and reconvergence"
foreach corner $flow_corners {
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -scenes $corner -digits 1]
        lappend lines "" "$corner, $check" $text
    }
}
lappend lines "" [expr {$failures ? "FAIL: $failures limits missed" : "PASS"}]

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "wrote $output"
exit [expr {$failures ? 1 : 0}]
