signoff4: whole sign-off of route4
==================================

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at 3f9736a took 70 minutes on 8 layout
threads and 4 sign-off cores. It built the layout from synthesis to GDS (run route4), ran the
project's checks and then ``signoff run signoff/irbis_cfr.toml -j 4 --record``. The clone had no
locked folder beside it, so the lock check printed N/A there. ``signoff lock`` in the project
passes. The record check printed N/A because the run wrote runs/signoff.csv, which is committed
with this record.

Verdict::

    SIGNOFF PASS irbis_cfr: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Project checks on the same layout::

    rule report     trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0
    clock report    clk skew 25.4 / 25.3 / 25.7 ps at SS / TT / FF, port registers within 15.3 ps
    SLVT share      12.4 % of 159,250 cells (at most 25 %)
    bench           10 passed, 0 failed; latency 582 cycles, 2,000 samples per 1,000 cycles
    scan shift      16 chains, 0 mismatches
    reset check     4,725 edges checked, 0 unknown
    equivalence     routed netlist equal to the RTL with scan_en at 0 (make equiv-final, run
                    afterwards on the same layout in the project's build folder)

Setup and hold slack by mode and corner, in ps, from the sign-off report:

=====  ======  ======  =====  ===================================================================
mode   corner  setup   hold   worst setup path
=====  ======  ======  =====  ===================================================================
func   SS      +13.4   +20.4  ``dpd_thr_sel[0]`` to ``u_output.thr_select[0]``
func   TT      +70.8   +11.7  ``dpd_thr_sel[0]`` to ``u_output.thr_select[0]``
func   FF      +102.6  +5.8   ``dpd_thr_sel[0]`` to ``u_output.thr_select[0]``
shift  SS      +212.3  +20.4  ``u_ring_cdc.command_storage[1][44]`` to ``u_ring_cdc.reads_owed[2]``
shift  TT      +358.7  +11.7  (the same)
shift  FF      +437.8  +5.8   (the same)
=====  ======  ======  =====  ===================================================================

The worst hold path at every corner is ``dpd_thr_value[6]`` to ``u_output.thr_value[6]``. Both
worst paths are port paths into the threshold registers, whose budget is 65% of the period.

Other figures of the run: static drop 0.73% on VDD and 0.73% on VSS (at most 2%), power
146.2 mW on the workload at TT, line coverage 98.38% and branch coverage 96.57%, mutants 27 of
30 over all modules and 19 of 20 in control logic, DRC deck 258 rules with no marker, LVS 7 of
7 items, 133,450 timed endpoints.

Not checked by this run: antenna rules (the kit has none), and the notes of the report say what
some checks left out. The SRAMs are black boxes in the DRC and LVS, taken as their LEF pins,
and their power is the stated figure of each view.
