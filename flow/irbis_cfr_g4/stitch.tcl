# Scan chain stitching by location, with chains through the stage blocks

# Return the scan flops that a clock port reaches, through buffers, inverters and clock gates
proc clock_domain {port} {
    set term [$::block findBTerm $port]
    if {$term eq "NULL"} {
        return {}
    }
    set net [$term getNet]
    set pending [list $net]
    set seen [dict create]
    set flops {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                lappend flops $inst
            } elseif {[regexp {^(ICG|BUF|INV|HB|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $flops
}

# Order one chain: up the west half of its strip and back down the east half, so that it starts
# and ends at the south edge beside the scan pins
proc chain_order {flops} {
    set places [lmap inst $flops { list $inst {*}[$inst getLocation] }]
    set by_x [lsort -integer -index 1 $places]
    set middle [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 $middle-1]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $middle end]]
    set order [lmap item [concat $up $down] { lindex $item 0 }]

    # Move the first stage of a synchronizer off the chain end, where scan_out would load it. The
    # names carry the synthesized register's suffix, such as stage1$_DFF_P_ or stage1[0]$_DFF_P_.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [regexp {\.stage1\M} [[lindex $order $last] getName]]} {
        incr last -1
    }
    if {$last < [llength $order] - 1} {
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }
    return $order
}

proc output_net {inst term} {
    set iterm [$inst findITerm $term]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]_$term"]
        $iterm connect $net
    }
    return $net
}

# Free a scan output of its tie cell, and remove drivers that then drive nothing
proc free_output {port} {
    set term [$::block findBTerm $port]
    set old [$term getNet]
    $term disconnect
    set nets [list $old]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] { if {[[$iterm getMTerm] getIoType] eq "INPUT"} { set iterm } else continue }]
        if {[llength $loads]} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            foreach input [$inst getITerms] {
                if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

# Return the top's flops that each chain of a domain holds: the flops are cut by strips from west
# to east into pieces of the lengths given
proc cut_chains {flops lengths} {
    set by_x [lmap item [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]] { lindex $item 0 }]
    set pieces {}
    set start 0
    set wanted [tcl::mathop::+ {*}$lengths]
    set placed 0
    foreach length $lengths {
        set placed [expr {$placed + $length}]
        set end [expr {int(round(double([llength $by_x]) * $placed / $wanted)) - 1}]
        lappend pieces [lrange $by_x $start $end]
        set start [expr {$end + 1}]
    }
    return $pieces
}

# Connect a scan input pin, a flop's SI or a block's scan_in, to a net, away from any tie cell
proc connect_scan_input {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        set loads [lmap other [$old getITerms] { if {[[$other getMTerm] getIoType] eq "INPUT"} { set other } else continue }]
        if {![llength $loads] && ![llength [$old getBTerms]]} {
            foreach other [$old getITerms] {
                if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$other getInst]
                }
            }
            odb::dbNet_destroy $old
        }
    }
    $iterm connect $net
}

# Stitch each chain from its scan_in port through SI and QN of its flops to its scan_out port. A
# chain that passes a block enters the block's chain halfway, so that top flops stand on both sides
# of it: the block's scan pins lie at the channel, far from the scan ports.
proc stitch_domain {pieces first_chain blocks} {
    set lengths {}
    set index $first_chain
    foreach piece $pieces {
        set order [chain_order $piece]
        set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "scan_in\[$index\]"]
            [$::block findBTerm "scan_in\[$index\]"] connect $previous
        }
        set length [llength $order]
        set half [expr {[dict exists $blocks $index] ? [llength $order] / 2 : -1}]
        set position 0
        foreach inst $order {
            if {$position == $half} {
                lassign [dict get $blocks $index] instance chain

                # Gate the block's chain input with scan_en, so that the block sees the RTL's 0
                # outside shift and its inputs stay those of the synthesized netlist. Timing repair
                # rebuilt one such gate into other cells, which the scan reorder then could not find
                # by name, so the gates keep their cells.
                set gate [odb::dbInst_create $::block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_in_gate_$index"]
                [$gate findITerm A] connect $previous
                [$gate findITerm B] connect [[$::block findBTerm scan_en] getNet]
                set gated [odb::dbNet_create $::block "scan_in_gated_$index"]
                [$gate findITerm Y] connect $gated
                $gate setLocation {*}[$inst getLocation]
                $gate setPlacementStatus PLACED
                connect_scan_input [$instance findITerm "scan_in\[$chain\]"] $gated
                $gate setDoNotTouch 1
                set previous [output_net $instance "scan_out\[$chain\]"]
                set length "$length+[$instance getName]/$chain"
            }
            connect_scan_input [$inst findITerm SI] $previous
            set previous [output_net $inst QN]
            incr position
        }

        # Gate the chain end with scan_en, so that scan_out stays low outside shift as in the RTL.
        # The last flop may have no reset, and would otherwise drive an unknown value out.
        free_output "scan_out\[$index\]"
        set gate [odb::dbInst_create $::block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$index"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect [[$::block findBTerm scan_en] getNet]
        set out [odb::dbNet_create $::block "scan_out_gated_$index"]
        [$gate findITerm Y] connect $out
        [$::block findBTerm "scan_out\[$index\]"] connect $out
        $gate setLocation {*}[[lindex $order end] getLocation]
        $gate setPlacementStatus PLACED
        lappend lengths $length
        incr index
    }
    return $lengths
}

# Return a dict from each core chain that passes a block to {block instance, block chain}. The
# chains of stage 1 come first from the west and those of stage 2 last, so that the strips of
# the top's flops lie on the side of their block, and the chains between them hold top flops alone.
proc block_chains {} {
    set blocks [dict create]
    set west {}
    set east {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $::block_master} continue
        if {[lindex [$inst getLocation] 0] < [[$::block getDieArea] xMax] / 2} {
            lappend west $inst
        } else {
            lappend east $inst
        }
    }
    set index 0
    foreach inst [lsort -command compare_names $west] {
        for {set chain 0} {$chain < $::block_chains} {incr chain} {
            dict set blocks $index [list $inst $chain]
            incr index
        }
    }
    set index [expr {$::core_chains - [llength $east] * $::block_chains}]
    foreach inst [lsort -command compare_names $east] {
        for {set chain 0} {$chain < $::block_chains} {incr chain} {
            dict set blocks $index [list $inst $chain]
            incr index
        }
    }
    return $blocks
}
proc compare_names {a b} { string compare [$a getName] [$b getName] }

# Lengths of the top's part of each chain, so that whole chains come out about equal: a chain that
# passes a block takes the block chain's flops into account
proc chain_lengths {top_flops first_chain chains blocks} {
    set through [llength [lmap index [dict keys $blocks] { if {$index >= $first_chain && $index < $first_chain + $chains} { set index } else continue }]]
    set whole [expr {double($top_flops + $through * $::block_chain_flops) / $chains}]
    set lengths {}
    for {set index $first_chain} {$index < $first_chain + $chains} {incr index} {
        lappend lengths [expr {max(1.0, [dict exists $blocks $index] ? $whole - $::block_chain_flops : $whole)}]
    }
    return $lengths
}

proc stitch_chains {} {
    set core [clock_domain clk]
    set ring [clock_domain ring_clk]
    set all [lmap inst [$::block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { set inst } else continue }]
    if {[llength $core] + [llength $ring] != [llength $all]} {
        error "of [llength $all] scan flops, [llength $core] are on clk and [llength $ring] on ring_clk"
    }
    set blocks [block_chains]
    set core_pieces [cut_chains $core [chain_lengths [llength $core] 0 $::core_chains $blocks]]
    set ring_pieces [cut_chains $ring [chain_lengths [llength $ring] $::core_chains $::ring_chains $blocks]]
    set core_lengths [stitch_domain $core_pieces 0 $blocks]
    set ring_lengths [stitch_domain $ring_pieces $::core_chains $blocks]
    return [list $core_lengths $ring_lengths]
}
