# irbis_cfr timing model at one corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/views_ports.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {$flow_corners ne [list $corner]} {
    error "views: the session must load $corner alone, not $flow_corners"
}
file mkdir $views/lib

# Read the routed block with the constraints of the model, which leave out the driving cells
set start [clock milliseconds]
set ::clock_tree_built 1
read_db $results/6_final.odb
read_sdc $work/irbis_cfr.$mode.$corner.model.sdc
set_parasitics
read_spef -corner $corner $views/spef/irbis_cfr.spef
puts "views: $mode $corner session loaded in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Write the model of this mode and corner alone
set start [clock milliseconds]
set model [model_name $mode $corner]
write_timing_model -corner $corner -library_name $model $views/lib/$model.lib
puts "views: wrote $views/lib/$model.lib in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Record the block's own port timing
write_port_timing $work/ports.block.$mode.$corner.txt $mode
