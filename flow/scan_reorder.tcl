# Scan chain reorder by clock leaf

# Return the driver of a net, or NULL
proc driving_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Return one chain as the net into its first SI, its flops in order, the buffers on the links
# between flops, and the pin that takes the last QN: scan_out itself or the input of its port buffer
proc chain_members {block index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set tail $port
    set net [$port getNet]
    set driver [driving_iterm $net]
    while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set tail [[$driver getInst] findITerm A]
        set net [$tail getNet]
        set driver [driving_iterm $net]
    }
    set flops {}
    set links {}
    set pending {}
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
            set flops [linsert $flops 0 $inst]
            lappend links {*}$pending
            set pending {}
            set net [[$inst findITerm SI] getNet]
            set head $net
        } elseif {[string match BUF* $master]} {
            lappend pending $inst
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        set driver [driving_iterm $net]
    }
    list $head $flops $links $tail
}

# Remove a buffer whose output no longer drives anything, with its output net
proc remove_idle_buffer {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        return 0
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    return 1
}

# Reorder every chain so that the flops of one clock leaf follow each other. The leaves keep the
# order in which the chain first passed them, and no chain ends on the first stage of a
# synchronizer. Returns the count of links between leaves before and after.
proc reorder_chains {block chains} {
    set before 0
    set after 0
    for {set index 0} {$index < $chains} {incr index} {
        lassign [chain_members $block $index] head flops buffers tail

        # Group the flops by leaf, in the order of the mean place of each leaf along the chain
        set groups [dict create]
        set position 0
        set previous_leaf ""
        foreach inst $flops {
            set leaf [[$inst findITerm CLK] getNet]
            dict lappend groups $leaf [list $position $inst]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
                incr before
            }
            set previous_leaf $leaf
            incr position
        }
        set ranked {}
        dict for {leaf items} $groups {
            set mean [expr {[tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]] / double([llength $items])}]
            lappend ranked [list $mean [lmap item $items { lindex $item 1 }]]
        }
        set order {}
        foreach group [lsort -real -index 0 $ranked] {
            lappend order {*}[lindex $group 1]
        }
        if {[llength $order] > 1 && [regexp {\.stage1(\\?\[|$)} [[lindex $order end] getName]]} {
            set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
        }
        incr after [expr {[dict size $groups] - 1}]

        # Link the chain anew from the same input net through each SI and QN to the same output pin,
        # so that the port buffers stay
        set link $head
        foreach inst $order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $link
            set link [[$inst findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $link

        # Drop the buffers that the old links left without a load
        foreach inst $buffers {
            remove_idle_buffer $inst
        }
    }
    list $before $after
}
