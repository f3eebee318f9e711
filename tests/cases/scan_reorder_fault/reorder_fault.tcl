# Scan reorder with a planted fault

source [file join [pwd] flow setup.tcl]
source $flow_dir/clock_nets.tcl
source $flow_dir/stitch.tcl
source $flow_dir/scan_reorder.tcl
set fault $::env(REORDER_FAULT)
read_stage 4_cts
set block [ord::get_db_block]

# Plant the fault: while it links the chains, the reorder also swaps the D inputs of the first two
# flops that it links
if {$fault eq "d_pin"} {
    rename output_net stitched_output_net
    proc output_net {inst term} {
        lappend ::linked $inst
        if {[llength $::linked] == 2} {
            lassign $::linked first second
            set first_d [[$first findITerm D] getNet]
            set second_d [[$second findITerm D] getNet]
            [$first findITerm D] connect $second_d
            [$second findITerm D] connect $first_d
            puts "reorder fault: D of [$first getName] and [$second getName] swapped"
        }
        stitched_output_net $inst $term
    }
}

# Reorder the chains once more, on the chains and hold buffers of the built tree
set failed [catch {reorder_chains $core_chains $ring_chains} result]
if {$failed} {
    puts "reorder fault: the reorder stopped: $result"
} else {
    lassign $result before after lengths removed
    puts "reorder fault: links between leaves $before before, $after after, $removed link buffers removed"
}

# Keep the faulty netlist for the equivalence check
if {[info exists ::env(REORDER_NETLIST)]} {
    write_verilog $::env(REORDER_NETLIST)
    puts "reorder fault: wrote $::env(REORDER_NETLIST)"
}
exit $failed
