# Scan chain stitching by location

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

# Cut the flops of a domain into chains of equal length by strips from west to east, and stitch each
# from its scan_in port through SI and QN to its scan_out port
proc stitch_domain {flops first_chain chains} {
    set by_x [lmap item [lsort -integer -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 0] }]] { lindex $item 0 }]
    set total [llength $by_x]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set start [expr {$total * $chain / $chains}]
        set end [expr {$total * ($chain + 1) / $chains - 1}]
        set index [expr {$first_chain + $chain}]
        set order [chain_order [lrange $by_x $start $end]]
        set previous [[$::block findBTerm "scan_in\[$index\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "scan_in\[$index\]"]
            [$::block findBTerm "scan_in\[$index\]"] connect $previous
        }
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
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
        lappend lengths [llength $order]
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
    set core_lengths [stitch_domain $core 0 $::core_chains]
    set ring_lengths [stitch_domain $ring $::core_chains $::ring_chains]
    return [list $core_lengths $ring_lengths]
}
