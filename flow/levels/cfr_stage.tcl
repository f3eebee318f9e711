# cfr_stage floorplan targets

# Outline, drawn for the north copies (R0). The top mirrors the south copies about the x axis.
# The height is a whole number of rows and of M4 tracks, so the mirrored copy keeps both grids.
# The outline is kept small, so that the frozen die leaves the top a central column of 57 um and a
# centre channel of 25 um: with 153.360 x 82.080 um the top's logic spilled into the channel and
# overflowed it.
set outline_width 144.720
set outline_height 79.920
set core_margin_x [expr {10 * 0.108}]
set core_margin_y [expr {4 * 0.27}]
set block_orientation R0

# Starting utilization inside the block, which the floorplan check holds it to. It is above the
# die's 62%, so that the channel and column of the top keep the die over all levels at 62%.
set block_utilization 73.2

# SRAM row along the north edge, west to east, every pin edge facing west into a channel of its own
# The halo is three sites less than the top's, so that a spare group (3.024 um) still fits in a
# channel of 7.37 um between two SRAMs.
set macro_order {generator0 generator1 delay generator2 generator3 capture_ping capture_pong}
set macro_halo 1.62

# No east strip inside the block; the top keeps its own
set east_keepout 0.0

# Signal pins
set pin_order_file constraints/cfr_stage.pins

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set top_signal_layer M7
set clock_trunk_layers M5-M7

# Reserved feedthrough tracks, one in four
set reserved_layers {M6 M7}
set reserved_period 4

# Spare cells as at irbis_cfr, on a grid of five columns and three rows. The groups of the top row
# move out of the SRAMs into their channels. At a 36 um pitch the narrower outline has four
# columns, and a cell between the SRAMs lay 27 um from the nearest group; at 30 um every cell lies
# within 24 um. The clock channel keeps groups off the first 40 um of the trunk.
set spare_pitch 30.0
set spare_threshold L
set spare_clock_channel {24.0 40.0}

# Scan chains, all on clk
set core_chains 3
set ring_chains 0

# Timing repair margins in ps, as at irbis_cfr
set clock_setup_margin 15
set clock_hold_margin 10
set route_setup_margin 12
set route_hold_margin 10
set eco_setup_target 14
set eco_hold_target 11
set repair_slack_price 10

# Setup slack in ps that a cell raised from SLVT to LVT after routing must leave on its paths
set threshold_recovery_margin 20
