# Scan chain reorder by clock leaf, with chains through the stage blocks

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc input_loads {net} {
    lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getIoType] eq "INPUT"} { set iterm } else continue }
}

# Return the flop that drives a scan input, through the buffers and inverters of a link, with those cells
proc scan_source {net} {
    set buffers {}
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list $inst $buffers]
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    list NULL $buffers
}

# Return the net of a chain's scan_in port that reaches a scan input, through buffers and inverters
proc chain_head {port} {
    set net [[$::block findBTerm $port] getNet]
    while {1} {
        set loads [input_loads $net]
        if {[llength $loads] != 1} {
            error "$port: [llength $loads] loads on [$net getName], expected one"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[is_scan_flop $inst] && [[$load getMTerm] getName] eq "SI"} {
            return $net
        }
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            error "$port: reaches [$inst getName] before a scan input"
        }
        set net [[output_iterm $inst] getNet]
    }
}

# Return every net of a clock's tree with the scan flops that it clocks and the nets below it,
# in the order of a walk from the root
proc clock_tree_nets {port} {
    set root [[$::block findBTerm $port] getNet]
    set pending [list $root]
    set order {}
    set flops [dict create]
    set children [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $flops $net]} continue
        lappend order $net
        dict set flops $net {}
        dict set children $net {}
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set term [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $term eq "CLK"} {
                dict lappend flops $net $inst
            } elseif {[is_clock_repeater $master] || ([string match ICG* $master] && $term eq "CLK")} {
                set below [[output_iterm $inst] getNet]
                if {$below ne "NULL"} {
                    dict lappend children $net $below
                    lappend pending $below
                }
            }
        }
    }
    list $root $order $flops $children
}

# Walk a clock tree from its root: at each net take its own flops nearest first, then the nets
# below it, the nearest subtree first. Flops of one leaf then follow each other, and leaves that
# share a buffer are neighbours.
proc leaf_order {port start_x start_y} {
    if {[$::block findBTerm $port] eq "NULL"} {
        return {}
    }
    lassign [clock_tree_nets $port] root order flops children

    # Centre of each subtree, from the leaves up
    set sums [dict create]
    foreach net [lreverse $order] {
        set x 0.0
        set y 0.0
        set count 0
        foreach inst [dict get $flops $net] {
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
            incr count
        }
        foreach child [dict get $children $net] {
            lassign [dict get $sums $child] child_x child_y child_count
            set x [expr {$x + $child_x}]
            set y [expr {$y + $child_y}]
            incr count $child_count
        }
        dict set sums $net [list $x $y $count]
    }

    set ::walk_x $start_x
    set ::walk_y $start_y
    set result {}
    set stack [list $root]
    while {[llength $stack]} {
        set stack [lassign $stack net]

        # Own flops, nearest neighbour first
        set left [dict get $flops $net]
        while {[llength $left]} {
            set best 0
            set best_distance {}
            set index 0
            foreach inst $left {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $::walk_x) + abs($y - $::walk_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set inst [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend result $inst
            lassign [$inst getLocation] ::walk_x ::walk_y
        }

        # Subtrees below, nearest centre first, walked before the rest of the stack
        set below {}
        set left {}
        foreach child [dict get $children $net] {
            lassign [dict get $sums $child] x y count
            if {$count} {
                lappend left [list $child [expr {$x / $count}] [expr {$y / $count}]]
            }
        }
        set at_x $::walk_x
        set at_y $::walk_y
        while {[llength $left]} {
            set left [lsort -real -index 3 [lmap item $left {
                lassign $item child x y
                list $child $x $y [expr {abs($x - $at_x) + abs($y - $at_y)}]
            }]]
            set left [lassign $left first]
            lappend below [lindex $first 0]
            set at_x [lindex $first 1]
            set at_y [lindex $first 2]
        }
        set stack [concat $below $stack]
    }
    return $result
}

# Snapshot of every connection that the reorder must leave as it is: all pins but the scan inputs
# and the chain inputs of the scan_out gates and of the gates before the blocks' scan inputs
proc fixed_connections {} {
    set pins [dict create]
    foreach inst [$::block getInsts] {
        set scan [is_scan_flop $inst]
        set gate [regexp {^scan_(out|in)_gate_} [$inst getName]]
        foreach iterm [$inst getITerms] {
            set term [[$iterm getMTerm] getName]
            if {($scan && $term eq "SI") || ($gate && $term eq "A")} continue
            set net [$iterm getNet]
            dict set pins "[$inst getName]/$term" [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $pins
}

# Regroup the scan flops of each clock into chains that walk its tree leaf by leaf. Each chain
# keeps its scan_in net and its scan_out gate, and a chain through a block enters the block's
# chain halfway along its flops. Only scan inputs, the gates' chain inputs and
# buffers left without a load change, and the proc fails if any other pin moved.
proc reorder_chains {core_chains ring_chains} {
    set before_pins [fixed_connections]

    # Links between leaves and the buffers on the links, as stitched
    set before 0
    set link_buffers {}
    set flops [lmap inst [$::block getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
    foreach inst $flops {
        lassign [scan_source [[$inst findITerm SI] getNet]] source buffers
        lappend link_buffers {*}$buffers
        if {$source ne "NULL" && [[$source findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
            incr before
        }
    }
    set heads {}
    set blocks [block_chains]
    for {set index 0} {$index < $core_chains + $ring_chains} {incr index} {
        set gate [$::block findInst "scan_out_gate_$index"]
        lassign [scan_source [[$gate findITerm A] getNet]] source buffers
        lappend link_buffers {*}$buffers
        if {[dict exists $blocks $index]} {
            set entry [$::block findInst "scan_in_gate_$index"]
            lassign [scan_source [[$entry findITerm A] getNet]] source buffers
            lappend link_buffers {*}$buffers
        }
        lappend heads [chain_head "scan_in\[$index\]"]
    }

    # New order of each clock, from the south edge where the scan pins are
    set start_x [expr {[[$::block getDieArea] xMax] / 2}]
    set core [leaf_order clk $start_x 0]
    set ring [leaf_order ring_clk $start_x 0]
    if {[llength $core] + [llength $ring] != [llength $flops]} {
        error "of [llength $flops] scan flops, [llength $core] are below clk and [llength $ring] below ring_clk"
    }

    # Cut each order into chains whose whole lengths, the block chains' flops included, come out
    # about equal, and link them
    set after 0
    set lengths {}
    foreach {order first chains} [list $core 0 $core_chains $ring $core_chains $ring_chains] {
        set total [llength $order]
        set wanted [chain_lengths $total $first $chains $blocks]
        set sum [tcl::mathop::+ {*}$wanted]
        set placed 0.0
        set start 0
        for {set chain 0} {$chain < $chains} {incr chain} {
            set index [expr {$first + $chain}]
            set placed [expr {$placed + [lindex $wanted $chain]}]
            set end [expr {int(round($total * $placed / $sum)) - 1}]
            set members [lrange $order $start $end]
            set start [expr {$end + 1}]

            # Keep the first stage of a synchronizer off the chain end, where the scan_out gate loads it
            set last [expr {[llength $members] - 1}]
            while {$last > 0 && [regexp {\.stage1\M} [[lindex $members $last] getName]]} {
                incr last -1
            }
            if {$last < [llength $members] - 1} {
                set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
            }

            set link [lindex $heads $index]
            set previous ""
            set half [expr {[dict exists $blocks $index] ? [llength $members] / 2 : -1}]
            set position 0
            foreach inst $members {
                if {$position == $half} {
                    lassign [dict get $blocks $index] instance block_chain
                    set entry [$::block findInst "scan_in_gate_$index"]
                    set pin [$entry findITerm A]
                    $entry setDoNotTouch 0
                    $pin disconnect
                    $pin connect $link
                    $entry setLocation {*}[$inst getLocation]
                    $entry setPlacementStatus PLACED
                    $entry setDoNotTouch 1
                    set link [[$instance findITerm "scan_out\[$block_chain\]"] getNet]
                    set previous ""
                }
                incr position
                set si [$inst findITerm SI]
                $si disconnect
                $si connect $link
                set link [output_net $inst QN]
                set leaf [[$inst findITerm CLK] getNet]
                if {$previous ne "" && $leaf ne $previous} {
                    incr after
                }
                set previous $leaf
            }
            set gate [$::block findInst "scan_out_gate_$index"]
            set tail [$gate findITerm A]
            $tail disconnect
            $tail connect $link
            $gate setLocation {*}[[lindex $members end] getLocation]
            $gate setPlacementStatus PLACED
            if {[dict exists $blocks $index]} {
                lappend lengths "[llength $members]+[[lindex [dict get $blocks $index] 0] getName]"
            } else {
                lappend lengths [llength $members]
            }
        }
    }

    # Remove the link cells that now drive nothing, until none is left idle
    set removed 0
    set pending [lsort -unique [lmap inst $link_buffers { $inst getName }]]
    set changed 1
    while {$changed} {
        set changed 0
        foreach name $pending {
            if {[dict exists $::removed_buffers $name]} continue
            set inst [$::block findInst $name]
            set net [[output_iterm $inst] getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [input_loads $net]])} continue
            dict set ::removed_buffers $name 1
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set changed 1
        }
    }

    # Every other pin must be where it was
    set moved 0
    dict for {pin net} $before_pins {
        lassign [split $pin /] name term
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            if {[dict exists $::removed_buffers $name]} continue
            puts "scan reorder: $name was removed"
            incr moved
            continue
        }
        set now [[$inst findITerm $term] getNet]
        set now [expr {$now eq "NULL" ? "" : [$now getName]}]
        if {$now ne $net && !([dict exists $::removed_buffers $name])} {
            puts "scan reorder: $pin moved from '$net' to '$now'"
            incr moved
        }
    }
    if {$moved} {
        error "scan reorder: $moved pins other than scan inputs changed"
    }
    list $before $after $lengths $removed
}
set ::removed_buffers [dict create]
