# Wire snapshots of the metal-only ECO

# Return a dict from the name of every signal and clock net to the sorted shapes of its routed
# wire. A segment or patch is {wire LAYER x0 y0 x1 y1} and a via {via NAME x0 y0 x1 y1}, with the
# via's outline where it is placed.
proc wire_table {block} {
    set table [dict create]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        set shapes {}
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes [list via [$via getName] {*}$box]
                } else {
                    lappend shapes [list wire [[$shape getTechLayer] getName] {*}$box]
                }
            }
        }
        dict set table [$net getName] [lsort $shapes]
    }
    return $table
}

# Return a dict from the name of every signal and clock net to its wire type and special mark
proc wire_marks {block} {
    set marks [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set marks [$net getName] [list [$net getWireType] [$net isSpecial]]
    }
    return $marks
}

# Return the names of the nets whose shapes differ between two tables, or that only one has
proc changed_wires {before after} {
    set names {}
    dict for {name shapes} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $shapes} {
            lappend names $name
        }
    }
    foreach name [dict keys $before] {
        if {![dict exists $after $name]} {
            lappend names $name
        }
    }
    lsort -unique $names
}

# Return the metal and cut layers of one shape. A via counts on every layer it has a box on.
proc shape_layers {block shape} {
    lassign $shape kind name
    if {$kind eq "wire"} {
        return [list $name]
    }
    set via [[[$block getDataBase] getTech] findVia $name]
    if {$via eq "NULL"} {
        set via [$block findVia $name]
    }
    lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
}

# Return the layers, in routing order, on which the named nets gained or lost a shape
proc changed_layers {block before after names} {
    set layers {}
    foreach name $names {
        set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
        set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
        set counts [dict create]
        foreach shape $old {
            dict incr counts $shape 1
        }
        foreach shape $new {
            dict incr counts $shape -1
        }
        dict for {shape count} $counts {
            if {$count != 0} {
                lappend layers {*}[shape_layers $block $shape]
            }
        }
    }
    set order {}
    foreach layer [[[$block getDataBase] getTech] getLayers] {
        if {[$layer getName] in $layers} {
            lappend order [$layer getName]
        }
    }
    return $order
}

# Return a dict from the name of every signal and clock net to its wire length in um
proc wire_lengths {block} {
    set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
    set lengths [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set lengths [$net getName] [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] * $scale}]
    }
    return $lengths
}

# Return the metal layers of a net's wire in a table
proc wire_layers {table name} {
    if {![dict exists $table $name]} {
        return {}
    }
    lsort -unique [lmap shape [dict get $table $name] {
        if {[lindex $shape 0] ne "wire"} continue
        lindex $shape 1
    }]
}
