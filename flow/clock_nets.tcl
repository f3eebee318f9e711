# Clock network tracing

# A hardened block's clock pin ends a trunk, since the block's own tree starts there. Of the block
# masters, only the SRAMs take a leaf.
proc is_register_clock {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[[$iterm getMTerm] getName] eq "clk" && [string match fakeram* [$master getName]]}]
    }
    expr {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

proc is_clock_repeater {master_name} {
    regexp {^(BUF|INV|CKINV|HB)} $master_name
}

# Return a dict from each net of a clock port's network to its kind. A leaf net drives register or
# SRAM clock pins alone. Every other net is a trunk, also one that drives a block's clock pin, and
# one that drives a clock gate or a buffer beside registers, since it carries the clock into the
# subtree below them. The walk passes buffers, inverters and clock gates, and stops at a gate when
# gates is 0.
proc clock_network {block port {gates 1}} {
    # A level without this clock port has no network on it
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        return [dict create]
    }
    set pending [list [$term getNet]]
    set kinds [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $kinds $net]} continue
        set registers 0
        set others 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            if {[is_register_clock $iterm]} {
                incr registers
                continue
            }
            incr others
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[is_clock_repeater $name] || ($gates && [string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
        dict set kinds $net [expr {$registers && !$others ? "leaf" : "trunk"}]
    }
    return $kinds
}

# Return the names of the trunk nets of both clocks
proc clock_trunks {block} {
    set names {}
    foreach port {clk ring_clk} {
        dict for {net kind} [clock_network $block $port] {
            if {$kind eq "trunk"} {
                lappend names [$net getName]
            }
        }
    }
    return $names
}

# Return the nets below a net, the net itself included, through buffers and inverters alone
proc clock_subtree {net} {
    set pending [list $net]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || $net in $nets} continue
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![is_clock_repeater [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
                    lappend pending [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc register_clock_pins {net} {
    lmap iterm [$net getITerms] { if {[is_register_clock $iterm]} { set iterm } else continue }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Return the shapes of a net's routed wire as {layer box is_via}, with each via as its metal boxes
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    set shapes {}
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 0]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set outline [$via getBBox]
        set x [expr {[$shape xMin] - [$outline xMin]}]
        set y [expr {[$shape yMin] - [$outline yMin]}]
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend shapes [list $layer [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] 1]
        }
    }
    return $shapes
}

proc inside {box area} {
    lassign $box x0 y0 x1 y1
    lassign $area a0 b0 a1 b1
    expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}
}

# Return the wire of a clock trunk below M5 as {layer x0 y0 x1 y1}, leaving out via stacks to pins.
# Metal below M5 counts as part of a via stack when it lies within 0.3 um of a pin's box. That
# covers the landing jogs between the tracks of M2 to M4, and the step to the nearest free M5 track
# where a 0.12 um supply strap lies over the pin.
proc trunk_wire_below_m5 {net} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set allowance [expr {round(0.3 * [$tech getDbUnitsPerMicron])}]
    set lowest [[$tech findLayer M5] getRoutingLevel]
    set pin_boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
    foreach term [$net getBTerms] {
        lappend pin_boxes [$term getBBox]
    }
    set pin_areas [lmap box $pin_boxes {
        list [expr {[$box xMin] - $allowance}] [expr {[$box yMin] - $allowance}] \
            [expr {[$box xMax] + $allowance}] [expr {[$box yMax] + $allowance}]
    }]
    set found {}
    foreach shape [wire_shapes $net] {
        lassign $shape layer box is_via
        if {$is_via || [$layer getRoutingLevel] >= $lowest} continue
        set stacked 0
        foreach area $pin_areas {
            if {[inside $box $area]} {
                set stacked 1
                break
            }
        }
        if {!$stacked} {
            lappend found [list [$layer getName] {*}$box]
        }
    }
    return $found
}
