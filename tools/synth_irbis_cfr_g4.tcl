# irbis_cfr_g4 synthesis settings

# Gate the clocks of the enabled registers of the shared units as in irbis_cfr, 8 to 64 bits behind
# a gate. The stages are hardened blocks and gate their own. The ring FIFO pointers and their Gray
# copies stay on the free clock, since they feed the synchronizers.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64 \
    -except {u_ring_cdc.*_pointer u_ring_cdc.*_gray} \
    u_regs u_ring_cdc u_ring_node u_input u_channelizer u_tracker u_builder

# Keep both tie cells of each metal revision bit and the net that the read logic takes, so that
# a metal-only change can move the bit from one tie cell to the other
set_dont_touch [get_cells {u_regs.gen_revision*}]
set_dont_touch [get_nets {u_regs.revision*}]
