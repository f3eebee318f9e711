signoff1: first whole sign-off run
==================================

``signoff run signoff/irbis_cfr.toml -j 4`` on the layout of run route1 (commit 2da560c), from a
clean clone with the configuration of 011edc9 minus its crossing entries. The clone had no
locked folder beside it, so the lock check printed N/A there; CI compares the lock.

Passed: size, design, structure, bench, placement, coverage, grid, lvs, parasitics, slack (36 of
36 items, setup and hold in func and shift at every corner), corners, macros, exceptions,
constrained, clocks and sdc. The kit has no antenna rules.

Failed, with the report's lines::

    FAIL  crossings    fail unlisted/func: 758 crossings with no [[crossing]] entry: ring_rst_n
                       (asynchronous) to u_ring_reset.u_sync.stage1 (ring_clk), rst_n ... to
                       u_core_reset.u_sync.stage1 (clk), u_ring_cdc.command_read_gray[3] (clk) to
                       u_ring_cdc.u_command_read_sync.stage1[3] (ring_clk) and 9 more
    FAIL  equiv        fail registers: 2 of 31213 registers' next states differ from the
                       synthesised netlist: u_lane1_stage1.u_combiner.tree_data[8],
                       u_lane1_stage2.u_delay.valid_line[78]
    ERROR power        the workload test=workload fails on the final netlist: 14699 output
                       mismatches ... cycle 514: expected valid 0 ..., got valid 1
    ERROR ir           (the same)
    FAIL  electrical   slew/func/SS: 13 pins over; worst rebuffer968/A 0.3526 ns (at most 0.32)

Causes and fixes:

- crossings: the configuration listed none. The FIFO pointers and the reset request and
  acknowledge are synchronizers, the FIFO words are qualified by the synchronized pointers, and
  the two reset pins enter only their synchronizers; entries with reasons were added (011edc9).
- equiv, gatesim, power and ir: the scan chain reorder after the clock tree moved the input of a
  buffer that also fed functional logic, so two registers took another flop's output and the
  valid bits of one lane reached the output 68 cycles early. The reorder was removed (ea3e5c2).
  The routed netlist of route2 then passed equiv (7 of 7 items).
- electrical: 13 slew misses on rebuffer cells at SS, open for the ECO stage.

gatesim (the final netlist's ten runs) and rtl failed from the same two registers. goals passed,
and record failed because runs/signoff.csv had not been written yet. Run part2 on route2 (see
runs/runs.rst) passed equiv, gatesim, power, ir and routing.
