# Manufacturability rules on the assembled die

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/setup.tcl
source $root/flow/padding.tcl
source $root/flow/clock_nets.tcl

proc read_layout {layout} {
    puts "reading $layout"
    if {[file extension $layout] eq ".def"} {
        read_technology
        read_def $layout
    } else {
        read_db $layout
    }
}

proc box_of {object} {
    list [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc first_site_width {block} {
    foreach row [$block getRows] {
        return [[$row getSite] getWidth]
    }
    error "[$block getName] has no rows"
}

# Return the metal of one net on the given layers as {layer kind box}. Supply nets give their
# special wires with via landings, every other net its routed wire, as in the level's rule report.
proc reserved_layer_metal {net layer_names} {
    set found {}
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set shapes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                foreach shape $shapes {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] in $layer_names} {
                        lappend found [list [$layer getName] supply [box_of $shape]]
                    }
                }
            }
        }
        return $found
    }
    foreach shape [wire_shapes $net] {
        lassign $shape layer box
        if {[$layer getName] in $layer_names} {
            lappend found [list [$layer getName] signal $box]
        }
    }
    return $found
}

set step $::env(ASSEMBLED_STEP)
set record_file $::env(ASSEMBLED_RECORD)

if {$step eq "record"} {
    # Record the block once, in its own coordinates
    read_layout $::env(ASSEMBLED_BLOCK)
    set block [[[ord::get_db] getChip] getBlock]
    set tech [[ord::get_db] getTech]
    set lowest [[$tech findLayer M5] getRoutingLevel]
    set handle [open $record_file w]
    puts $handle [list block [$block getName] [box_of [$block getDieArea]] [first_site_width $block] $reserved_layers]

    # Record cells, with the padding rule's masters marked
    set padded [padded_masters]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        puts $handle [list cell [$inst getName] [$master getName] [expr {[$master getName] in $padded}] [box_of [$inst getBBox]]]
        incr count
    }
    puts "recorded $count cells"

    # Record pins, which become metal of the top in every copy
    set count 0
    foreach term [$block getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts $handle [list pin [$term getName] [$term getIoType] [[$box getTechLayer] getName] [box_of $box]]
                incr count
            }
        }
    }
    puts "recorded $count pin shapes"

    # Record metal on the reserved layers
    set count 0
    foreach net [$block getNets] {
        foreach item [reserved_layer_metal $net $reserved_layers] {
            lassign $item layer kind box
            puts $handle [list metal [$net getName] $layer $kind $box]
            incr count
        }
    }
    puts "recorded $count shapes on $reserved_layers"

    # Record the clock networks with their wire below M5 and their pins
    foreach port {clk ring_clk} {
        set count 0
        dict for {net kind} [clock_network $block $port] {
            set terms [lmap term [$net getBTerms] {
                if {[$term getIoType] ne "INPUT"} {
                    error "clock net [$net getName] leaves the block at [$term getName]"
                }
                $term getName
            }]
            set pins [lmap iterm [$net getITerms] { box_of [$iterm getBBox] }]
            foreach term [$net getBTerms] {
                lappend pins [box_of [$term getBBox]]
            }
            set wires {}
            foreach shape [wire_shapes $net] {
                lassign $shape layer box is_via
                if {$is_via || [$layer getRoutingLevel] >= $lowest} continue
                lappend wires [list [$layer getName] $box]
            }
            puts $handle [list clock $port [$net getName] $kind $terms $pins $wires]
            incr count
        }
        puts "recorded $count nets of the $port network"
    }
    close $handle
    puts "wrote $record_file"
    exit 0
}

# Read the top and the block record
set layout $::env(ASSEMBLED_TOP)
read_layout $layout
set db [ord::get_db]
set tech [$db getTech]
set block [[$db getChip] getBlock]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set lowest [[$tech findLayer M5] getRoutingLevel]

set block_cells {}
set block_pins {}
set block_metal {}
set block_clocks [dict create]
set handle [open $record_file]
while {[gets $handle line] >= 0} {
    switch [lindex $line 0] {
        block { lassign $line - block_name block_die block_site block_layers }
        cell { lappend block_cells [lrange $line 1 end] }
        pin { lappend block_pins [lrange $line 1 end] }
        metal { lappend block_metal [lrange $line 1 end] }
        clock { dict set block_clocks [lindex $line 1] [lindex $line 2] [lrange $line 3 end] }
    }
}
close $handle
puts "block $block_name: [llength $block_cells] cells, [llength $block_pins] pin shapes, [llength $block_metal] shapes on $block_layers"
foreach layer_name $reserved_layers {
    if {$layer_name ni $block_layers} {
        error "the block record holds no metal on $layer_name"
    }
}

# Place a box of the block in a copy, by the copy's orientation about its origin
proc place_box {copy box} {
    lassign [dict get $::copies $copy] orient ox oy
    lassign $box x0 y0 x1 y1
    switch $orient {
        R0 { set p [list $x0 $y0 $x1 $y1] }
        MX { set p [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
        MY { set p [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
        R180 { set p [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
        R90 { set p [list [expr {-$y0}] $x0 [expr {-$y1}] $x1] }
        R270 { set p [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]] }
        MXR90 { set p [list $y0 $x0 $y1 $x1] }
        MYR90 { set p [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]] }
        default { error "$copy stands in orientation $orient" }
    }
    lassign $p a0 b0 a1 b1
    list [expr {min($a0, $a1) + $ox}] [expr {min($b0, $b1) + $oy}] [expr {max($a0, $a1) + $ox}] [expr {max($b0, $b1) + $oy}]
}

# Find the copies and check that the block's outline and pins land on each copy's box and pins
set copies [dict create]
set copy_insts [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_name} continue
    set origin [$inst getOrigin]
    dict set copies [$inst getName] [list [$inst getOrient] [lindex $origin 0] [lindex $origin 1]]
    dict set copy_insts [$inst getName] $inst
}
if {![dict size $copies]} {
    error "$layout places no copy of $block_name"
}
set pin_mismatches 0
dict for {copy inst} $copy_insts {
    set outline [place_box $copy $block_die]
    if {$outline ne [box_of [$inst getBBox]]} {
        error "$copy: the block's outline lands at $outline, not on the copy's box [box_of [$inst getBBox]]"
    }
    set pin_boxes [dict create]
    foreach item $block_pins {
        lassign $item name - - box
        dict lappend pin_boxes $name [place_box $copy $box]
    }
    dict for {name boxes} $pin_boxes {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} {
            error "$copy has no pin $name"
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        if {[list $x0 $y0 $x1 $y1] ne [box_of [$iterm getBBox]]} {
            incr pin_mismatches
            if {$pin_mismatches <= 10} {
                puts "$copy/$name: block pin at [list $x0 $y0 $x1 $y1], abstract pin at [box_of [$iterm getBBox]]"
            }
        }
    }
    lassign [dict get $copies $copy] orient ox oy
    puts [format "copy %s %s at origin (%.3f %.3f)" $copy $orient [um $ox] [um $oy]]
}
if {$pin_mismatches} {
    error "$pin_mismatches copy pins differ between the routed block and the abstract that the top placed"
}
set site_width [first_site_width $block]
if {$site_width != $block_site} {
    error "the block's site is $block_site wide and the top's $site_width"
}
set output $::env(RULE_REPORT)
set lines [list "Manufacturability rules on the assembled die: $layout with [dict size $copies] copies of $block_name" ""]
set counts [dict create]
foreach source [concat top [dict keys $copies]] {
    dict set counts $source {0 0 0}
}
proc count_hit {source rule} {
    set values [dict get $::counts $source]
    lset values $rule [expr {[lindex $values $rule] + 1}]
    dict set ::counts $source $values
}

# Rule 1: trace both clocks from the top's ports into the copies. A net that reaches a copy's clock
# pin is one net with the block's net on that pin, a leaf only where its parts drive register or
# SRAM clock pins and nothing else.
proc is_copy {inst} {
    expr {[[$inst getMaster] getName] eq $::block_name}
}

set trunk_nets 0
set trunk_hits {}
set trunk_length 0
set allowance [expr {round(0.3 * $dbu)}]
foreach port {clk ring_clk} {
    set term [$block findBTerm $port]
    if {$term eq "NULL"} continue
    set pending [list [list top [$term getNet]]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending part]
        lassign $part source net
        if {$net eq "NULL"} continue
        set key [expr {$source eq "top" ? "top [$net getName]" : "$source $net"}]
        if {[dict exists $seen $key]} continue
        dict set seen $key 1

        # Gather the parts of the net, its kind, pins and the nets below it
        set parts [list $part]
        set registers 0
        set others 0
        set pins {}
        if {$source eq "top"} {
            foreach iterm [$net getITerms] {
                lappend pins [box_of [$iterm getBBox]]
            }
            foreach bterm [$net getBTerms] {
                lappend pins [box_of [$bterm getBBox]]
            }
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[is_copy $inst]} {
                    set copy [$inst getName]
                    set pin [[$iterm getMTerm] getName]
                    set inner {}
                    if {[dict exists $block_clocks $pin]} {
                        dict for {name entry} [dict get $block_clocks $pin] {
                            if {$pin in [lindex $entry 1]} {
                                set inner $name
                            }
                        }
                    }
                    if {$inner eq ""} {
                        error "clock net [$net getName] reaches $copy/$pin, for which the block record holds no clock network"
                    }
                    lappend parts [list $copy $inner $pin]
                    dict set seen "$copy $inner" 1

                    # Every other net of the block's network lies below this pin
                    dict for {name entry} [dict get $block_clocks $pin] {
                        if {![llength [lindex $entry 1]]} {
                            lappend pending [list $copy $name $pin]
                        }
                    }
                    continue
                }
                if {[is_register_clock $iterm]} {
                    incr registers
                    continue
                }
                incr others
                set name [[$inst getMaster] getName]
                if {[is_clock_repeater $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
                    foreach out [$inst getITerms] {
                        if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
                            lappend pending [list top [$out getNet]]
                        }
                    }
                }
            }
        }
        foreach item [lrange $parts [expr {$source eq "top"}] end] {
            lassign $item copy name network
            lassign [dict get $block_clocks $network $name] inner_kind - inner_pins
            if {$inner_kind eq "leaf"} {
                incr registers
            } else {
                incr others
            }
            foreach box $inner_pins {
                lappend pins [place_box $copy $box]
            }
        }
        if {$registers && !$others} continue
        incr trunk_nets

        # Count wire below M5 outside the via stacks at the net's pins in either level
        set areas [lmap box $pins {
            lassign $box x0 y0 x1 y1
            list [expr {$x0 - $allowance}] [expr {$y0 - $allowance}] [expr {$x1 + $allowance}] [expr {$y1 + $allowance}]
        }]
        set wires {}
        foreach item $parts {
            lassign $item copy name network
            if {$copy eq "top"} {
                foreach shape [wire_shapes $name] {
                    lassign $shape layer box is_via
                    if {$is_via || [$layer getRoutingLevel] >= $lowest} continue
                    lappend wires [list top [$name getName] [$layer getName] $box]
                }
            } else {
                foreach wire [lindex [dict get $block_clocks $network $name] 3] {
                    lassign $wire layer box
                    lappend wires [list $copy $name $layer [place_box $copy $box]]
                }
            }
        }
        foreach wire $wires {
            lassign $wire copy name layer box
            set stacked 0
            foreach area $areas {
                if {[inside $box $area]} {
                    set stacked 1
                    break
                }
            }
            if {$stacked} continue
            lassign $box x0 y0 x1 y1
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            incr trunk_length $length
            count_hit $copy 0
            lappend trunk_hits [list $length [format "%s %s %s (%.3f %.3f) (%.3f %.3f)" $copy $name $layer \
                [um $x0] [um $y0] [um $x1] [um $y1]]]
        }
    }
}
lappend lines "Clock trunks below M5" \
    [format "  %d trunk nets across the levels, %d wire segments below M5 outside via stacks, %.3f um" \
        $trunk_nets [llength $trunk_hits] [um $trunk_length]]
foreach hit [lrange [lsort -integer -decreasing -index 0 $trunk_hits] 0 49] {
    lappend lines "  [lindex $hit 1]"
}
puts "clock trunks checked"

# Rule 2: padding over the cells of both levels. The blocks' rows stand off the top's, so every
# cell is compared with the cells of all rows that overlap it in y, not only with its own row.
set padded [padded_masters]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    lappend cells [list top [$inst getName] [$master getName] [expr {[$master getName] in $padded}] [box_of [$inst getBBox]]]
}
dict for {copy inst} $copy_insts {
    foreach item $block_cells {
        lassign $item name master flag box
        lappend cells [list $copy $name $master $flag [place_box $copy $box]]
    }
}
set by_row [dict create]
set tallest 0
foreach cell $cells {
    lassign [lindex $cell 4] x0 y0 x1 y1
    dict lappend by_row $y0 [list $x0 $x1 $y1 $cell]
    set tallest [expr {max($tallest, $y1 - $y0)}]
}
dict for {y row} $by_row {
    dict set by_row $y [lsort -integer -index 0 $row]
}
set row_bottoms [lsort -integer [dict keys $by_row]]
set padded_count 0
set padding_hits {}
dict for {y row} $by_row {
    set first [lsearch -integer -sorted -bisect $row_bottoms [expr {$y - $tallest}]]
    set overlapping {}
    foreach other [lrange $row_bottoms [expr {max($first, 0)}] end] {
        if {$other >= $y + $tallest} break
        lappend overlapping $other
    }
    foreach entry $row {
        lassign $entry x0 x1 y1 cell
        lassign $cell source name master flag
        if {!$flag} continue
        incr padded_count
        set neighbours {}
        set gap $site_width
        foreach other $overlapping {
            set candidates [dict get $by_row $other]
            set index [lsearch -integer -sorted -bisect -index 0 $candidates $x0]
            for {set look [expr {max($index - 1, 0)}]} {$look < [llength $candidates]} {incr look} {
                lassign [lindex $candidates $look] left right top near
                if {$left >= $x1 + $site_width} break
                if {$near eq $cell || $top <= $y || $other >= $y1} continue
                if {$right > $x0 - $site_width} {
                    lappend neighbours "[lindex $near 0]/[lindex $near 1]"
                    set gap [expr {min($gap, $left >= $x1 ? $left - $x1 : ($right <= $x0 ? $x0 - $right : -1))}]
                }
            }
        }
        if {[llength $neighbours]} {
            count_hit $source 1
            lappend padding_hits [list $gap [format "%s %s (%s) at (%.3f %.3f) beside %s" $source $name $master \
                [um $x0] [um $y] [join $neighbours ", "]]]
        }
    }
}
lappend lines "" "Padding" \
    [format "  %d cells under the rule across the levels, %d without a free site on each side" $padded_count [llength $padding_hits]]
foreach hit [lrange [lsort -integer -index 0 $padding_hits] 0 49] {
    lappend lines "  [lindex $hit 1]"
}
puts "padding checked"

# Rule 3: metal of both levels and the copies' pins on the top's reserved tracks. The tracks are
# written out in um for the check of the merged GDS.
set reserved_hits {}
set kind_hits [dict create signal 0 supply 0 pin 0]
set track_lines {}
foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    set first [lindex $tracks 0]
    set period [expr {$reserved_period * ([lindex $tracks 1] - $first)}]
    set half [expr {[$layer getWidth] / 2}]
    lappend track_lines [format "%s %s %.4f %.4f %.4f" $layer_name [expr {$horizontal ? "y" : "x"}] \
        [um $first] [um $period] [um [$layer getWidth]]]

    set boxes {}
    foreach net [$block getNets] {
        foreach item [reserved_layer_metal $net $layer_name] {
            lassign $item - kind box
            lappend boxes [list top $kind [$net getName] $box]
        }
    }
    dict for {copy inst} $copy_insts {
        foreach item $block_metal {
            lassign $item name shape_layer kind box
            if {$shape_layer eq $layer_name} {
                lappend boxes [list $copy $kind $name [place_box $copy $box]]
            }
        }
        foreach item $block_pins {
            lassign $item name - shape_layer box
            if {$shape_layer eq $layer_name} {
                lappend boxes [list $copy pin $name [place_box $copy $box]]
            }
        }
    }
    foreach item $boxes {
        lassign $item source kind name box
        lassign $box x0 y0 x1 y1
        set low [expr {($horizontal ? $y0 : $x0) - $half}]
        set high [expr {($horizontal ? $y1 : $x1) + $half}]
        set nearest [expr {$first + (int(floor(double($low - $first) / $period)) + 1) * $period}]
        if {$nearest < $high} {
            count_hit $source 2
            dict incr kind_hits $kind
            set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
            lappend reserved_hits [list $length [format "%s %s %s %s (%.3f %.3f) (%.3f %.3f)" $layer_name $source $kind $name \
                [um $x0] [um $y0] [um $x1] [um $y1]]]
        }
    }
}
if {[info exists ::env(ASSEMBLED_TRACKS)]} {
    set handle [open $::env(ASSEMBLED_TRACKS) w]
    puts $handle [join $track_lines \n]
    close $handle
}
lappend lines "" "Reserved tracks of the top on $reserved_layers" \
    [format "  %d signal and clock shapes, %d supply shapes and %d copy pin shapes on reserved tracks" \
        [dict get $kind_hits signal] [dict get $kind_hits supply] [dict get $kind_hits pin]]
foreach hit [lrange [lsort -integer -decreasing -index 0 $reserved_hits] 0 49] {
    lappend lines "  [lindex $hit 1]"
}
puts "reserved tracks checked"

# Summary by level and copy
lappend lines "" [format "  %-16s %12s %12s %12s" source "trunk below" padding reserved]
dict for {source values} $counts {
    lappend lines [format "  %-16s %12d %12d %12d" $source {*}$values]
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
