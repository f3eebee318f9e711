# Layout tool hooks

# Hold nets to a range of routing layers, in the global and the detailed router and in repairs.
# Ways into pins may leave the range.
proc hold_net_layers {net_names layers} {
    set_net_routing -layers $layers $net_names
    puts "[llength $net_names] nets held to $layers"
}

# Options of the tree builder beyond OpenROAD's own: a bound on all skew, which it would otherwise
# spend on data paths, the slew aimed at register clock pins, and buffers alone in the tree
proc clock_tree_options {max_skew sink_slew} {
    list -max_skew $max_skew -max_sink_slew $sink_slew -no_inverters
}

# Take over a clock tree that the flow has edited after the tree builder, as it stands, with a bound
# on all skew. The repairs then may move the clocks of late registers within that bound, where
# they otherwise keep every clock of an edited tree as it is.
proc hand_back_clock_tree {max_skew} {
    clock_tree_synthesis -keep_tree -apply_ndr none -max_skew $max_skew
}

# Even out the standing clock trees on the wires that the session has, with a bound on all skew.
# Rounds are judged by the data paths' worst slack and kept clock by clock, so a round that costs
# slack is not kept.
proc even_out_clock_trees {max_skew} {
    repair_clock_tree -max_skew $max_skew
}

# Options of setup repair at global route: the steps that change a few cells at a time, where the
# level's settings ask for them
proc route_setup_options {} {
    expr {[info exists ::route_few_cells] && $::route_few_cells ? {-few_cells} : {}}
}

# Price slack against area in repairs, as percent of cell area that one percent of the period is
# worth. At the default price, setup repair stopped tens of ps short of the margin with a quarter
# of the core still free.
proc price_slack {area_per_period} {
    set_opt_config -area_per_period $area_per_period
}
