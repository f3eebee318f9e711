# Manufacturability rule report

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl
source $root/flow/padding.tcl
source $root/flow/clock_nets.tcl

# Read the routed database, or a DEF with the technology
set layout $::env(CHECK_LAYOUT)
puts "checking $layout"
if {[file extension $layout] eq ".def"} {
    read_technology
    read_def $layout
} else {
    read_db $layout
}
set db [ord::get_db]
set tech [$db getTech]
set block [[$db getChip] getBlock]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set output [expr {[info exists ::env(RULE_REPORT)] ? $::env(RULE_REPORT) : "$reports/rule_report.txt"}]
set lines [list "Manufacturability rules on $layout" ""]

# Rule 1: clock trunks, the clock nets above the leaf level, route on M5 to M7
set trunk_nets 0
set trunk_hits {}
set trunk_length 0
foreach port {clk ring_clk} {
    dict for {net kind} [clock_network $block $port] {
        if {$kind ne "trunk"} continue
        incr trunk_nets
        foreach box [trunk_wire_below_m5 $net] {
            lassign $box layer x0 y0 x1 y1
            incr trunk_length [expr {max($x1 - $x0, $y1 - $y0)}]
            lappend trunk_hits [format "%s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer \
                [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
}
lappend lines "Clock trunks below M5" \
    [format "  %d trunk nets, %d wire segments below M5 outside via stacks, %.3f um" $trunk_nets [llength $trunk_hits] [um $trunk_length]]
foreach hit [lrange $trunk_hits 0 49] {
    lappend lines "  $hit"
}

# Rule 2: every cell with five or more signal pins, scan flops and clock gates included, keeps one
# free site on each side. Filler cells carry no pins and stand outside the rule.
set padded [padded_masters]
set site_width 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
}
set by_row [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded_count 0
set padding_hits {}
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 inst
        if {[[$inst getMaster] getName] ni $padded} continue
        incr padded_count
        set neighbours {}
        if {$index > 0} {
            lassign [lindex $cells $index-1] left0 left1 left
            if {$left1 > $x0 - $site_width} {
                lappend neighbours [$left getName]
            }
        }
        if {$index < $count - 1} {
            lassign [lindex $cells $index+1] right0 right1 right
            if {$right0 < $x1 + $site_width} {
                lappend neighbours [$right getName]
            }
        }
        if {[llength $neighbours]} {
            lappend padding_hits [format "%s (%s) at (%.3f %.3f) beside %s" [$inst getName] \
                [[$inst getMaster] getName] [um $x0] [um $y] [join $neighbours ", "]]
        }
    }
}
lappend lines "" "Padding" \
    [format "  %d cells under the rule, %d without a free site on each side" $padded_count [llength $padding_hits]]
foreach hit [lrange $padding_hits 0 49] {
    lappend lines "  $hit"
}

# Rule 3: no metal on the reserved tracks of M6 and M7, one track in four from the first. A shape
# counts when it reaches into the width of a wire centred on such a track.
set reserved_hits {}
set supply_hits 0
set signal_hits 0
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set period [expr {$reserved_period * ([lindex $tracks 1] - $first)}]
    set half [expr {[$layer getWidth] / 2}]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                    foreach shape $shapes {
                        if {[$shape getTechLayer] eq $layer} {
                            lappend boxes [list [$net getName] supply [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        }
                    }
                }
            }
        } else {
            foreach shape [wire_shapes $net] {
                lassign $shape shape_layer box
                if {$shape_layer eq $layer} {
                    lappend boxes [list [$net getName] signal {*}$box]
                }
            }
        }
    }
    foreach item $boxes {
        lassign $item name kind x0 y0 x1 y1
        set low [expr {($horizontal ? $y0 : $x0) - $half}]
        set high [expr {($horizontal ? $y1 : $x1) + $half}]
        set nearest [expr {$first + (int(floor(double($low - $first) / $period)) + 1) * $period}]
        if {$nearest < $high} {
            incr ${kind}_hits
            lappend reserved_hits [format "%s %s %s (%.3f %.3f) (%.3f %.3f)" $layer_name $kind $name \
                [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
}
lappend lines "" "Reserved tracks on $reserved_layers" \
    [format "  %d signal and clock shapes, %d supply shapes on reserved tracks" $signal_hits $supply_hits]
foreach hit [lrange $reserved_hits 0 49] {
    lappend lines "  $hit"
}

set failures [expr {([llength $trunk_hits] > 0) + ([llength $padding_hits] > 0) + ([llength $reserved_hits] > 0)}]
lappend lines "" [format "trunk wire below M5 %d, padding violations %d, shapes on reserved tracks %d" \
    [llength $trunk_hits] [llength $padding_hits] [llength $reserved_hits]]
lappend lines [expr {$failures ? "FAIL: $failures of 3 rules broken" : "PASS: all 3 rules hold"}]
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "wrote $output"
exit [expr {$failures ? 1 : 0}]
