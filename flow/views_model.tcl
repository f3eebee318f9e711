# irbis_cfr timing model at one corner

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/views_ports.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
if {$flow_corners ne [list $corner]} {
    error "views: the session must load $corner alone, not $flow_corners"
}
file mkdir $views/lib

# Read the routed block with the constraints of the model, which leave out the driving cells
set start [clock milliseconds]
set ::clock_tree_built 1
read_db $results/6_final.odb
read_sdc $work/irbis_cfr.func.$corner.model.sdc
set_parasitics
read_spef -corner $corner $views/spef/irbis_cfr.spef
puts "views: $corner session loaded in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Write the model of this corner alone
set start [clock milliseconds]
write_timing_model -corner $corner -library_name irbis_cfr_$corner $views/lib/irbis_cfr_$corner.lib
puts "views: wrote $views/lib/irbis_cfr_$corner.lib in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Record the block's own port timing
write_port_timing $work/ports.block.$corner.txt
