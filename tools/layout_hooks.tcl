# Layout tool hooks

# Hold nets to a range of routing layers, in the global and the detailed router and in repairs.
# Ways into pins may leave the range.
proc hold_net_layers {net_names layers} {
    set_net_routing -layers $layers $net_names
    puts "[llength $net_names] nets held to $layers"
}
