# cfr_stage synthesis settings

# Gate the clocks of the enabled registers as in irbis_cfr's stages, 8 to 64 bits behind a gate
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8 -max_bits 64 \
    u_delay u_alloc gen_generator* u_capture
