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

# Write the model of this corner alone
write_timing_model -corner $corner -library_name cfr_stage_$corner $views/lib/cfr_stage_$corner.lib
puts "views: wrote $views/lib/cfr_stage_$corner.lib"

# Record the insertion delay of clk at the registers, midway between early and late arrival
set arrivals [dict get [::clock_arrival::sinks clk] $corner]
set times [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set line [format "%-8s %6d registers  min %7.1f  mean %7.1f  max %7.1f ps" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
set output [open $work/clock.$corner.txt w]
puts $output $line
close $output
puts "views: clock insertion $line"
