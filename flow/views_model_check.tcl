# irbis_cfr timing model in place of the block

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/views_ports.tcl
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# Read the model under a wrapper with the same ports
read_liberty $views/lib/[model_name $mode $corner].lib
read_verilog $work/model_wrapper.v
link_design irbis_cfr_model
read_sdc $work/irbis_cfr.$mode.$corner.model.sdc

# Take off the bounds between the registers of the two clocks. The model is one cell that counts as a
# register of both, so they would start at its clock pins and cut the hold of its clock-to-output.
set model_clock_pins [all_registers -clock_pins]
foreach clock [all_clocks] {
    unset_path_exceptions -from $model_clock_pins -to $clock
    unset_path_exceptions -hold -from $model_clock_pins -to $clock
}

# Keep the constraints' derates. The model's checks hold the block's derates already, but its
# delay arcs do not, so the top's own 5% on the model's arcs is needed for clock-to-output.

write_port_timing $work/ports.model.$mode.$corner.txt $mode
