# cfr_stage timing model and clock insertion at one corner

source [file join [file dirname [info script]] .. setup.tcl]
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
if {$flow_corners ne [list $corner]} {
    error "views: the session must load $corner alone, not $flow_corners"
}
file mkdir $views/lib

# Read the routed block with its wires, then the constraints again so that the port budgets count
# from the mean clock arrival on those wires. The constraints leave out the driving cells, which
# the model would otherwise count into every arc from an input.
set ::clock_tree_built 1
set sdc $work/cfr_stage.func.model.sdc
read_db $results/6_final.odb
read_sdc $sdc
set_parasitics
read_spef -corner $corner $results/6_final.$corner.spef
read_sdc $sdc

# Free scan_en, which the functional constraints hold at 0, so that the model also holds the arcs
# of scan_in, scan_en and scan_out. The top's case analysis on scan_en takes them out again.
unset_case_analysis [get_ports scan_en]

# Write the model of this corner alone
write_timing_model -corner $corner -library_name cfr_stage_$corner $views/lib/cfr_stage_$corner.lib
puts "views: wrote $views/lib/cfr_stage_$corner.lib"

# Record the insertion delay of clk at the registers and at the SRAMs, midway between early and
# late arrival
set groups [dict create registers {} srams {}]
dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
    set group [expr {[get_property [$pin instance] ref_name] in $macros ? "srams" : "registers"}]
    dict lappend groups $group $time
}
set output [open $work/clock.$corner.txt w]
dict for {group times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-8s %-9s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $corner $group [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    puts $output $line
    puts "views: clock insertion $line"
}
close $output
