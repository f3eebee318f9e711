signoff5: whole sign-off of route5
==================================

``make signoff`` ran in a clean clone at 9c6fcae, with the locked limits beside the clone, so
the lock check ran and passed. The first call, with ``SIGNOFF_ARGS="--record --release"``, built
the layout from synthesis to GDS in 5 min 28 s (the layout of route5, the same DEF), ran the
project's checks and wrote the hand-off views, and the sign-off command then stopped at once,
because it writes the record only in a run of its own::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The second call, ``make signoff SIGNOFF_ARGS=--record``, found the layout up to date, ran the
project's checks again and then ``signoff run signoff/irbis_cfr.toml -j 4 --record``, which took
70 minutes. The release bars were applied in run release1 on the same layout, at a966926,
which adds this run's runs/signoff.csv: SIGNOFF PASS, 29 checks passed, among them the record
check on all 17 figures.

Verdict::

    SIGNOFF PASS irbis_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Project checks on the same layout, all passed::

    floorplan check  0 checks failed, 214 signal pins where the pin order puts them
    rule report      trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0
    clock report     clk 254.1 to 285.5 ps at SS (31.4 ps), port registers within 11.5 ps of the mean
    SLVT share       11.3 % of 159,955 cells (at most 25 %)
    views            track check PASS, top trial 0 DRC markers, model check 72 figures within 2.0 ps
    bench            10 passed, 0 failed; latency 582 cycles, 2,000 samples per 1,000 cycles
    unit benches     2 passed, 0 failed
    scan shift       16 chains, 0 mismatches
    reset check      4,725 edges checked, 0 unknown
    equivalence      routed netlist EQUIVALENT to the RTL with scan_en at 0 (make equiv-final)

Setup and hold slack by mode and corner, in ps, against signoff4:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup signoff4  setup signoff5  hold signoff4   hold signoff5
=====  ======  ==============  ==============  ==============  ==============
func   SS      +13.4           +15.6           +20.4           +26.3
func   TT      +70.8           +79.9           +11.7           +14.3
func   FF      +102.6          +111.1          +5.8            +8.2
shift  SS      +212.3          +283.7          +20.4           +26.3
shift  TT      +358.7          +399.1          +11.7           +14.3
shift  FF      +437.8          +461.4          +5.8            +8.2
=====  ======  ==============  ==============  ==============  ==============

The worst setup path is ``dpd_thr_value[12]`` to ``u_output.thr_value[12]`` at every corner of
mode func, and the worst hold path is ``u_tracker.gen_ring[3].rows[6][95]`` to ``rows[5][95]``
at FF.

Other figures of the run:

=========================  =====================================================
figure                     signoff5
=========================  =====================================================
die                        346.680 x 173.340 um, 60,093.5 um2 (goal: at most 60,100)
cells                      137,188 synthesized, 159,955 placed, 25,217.9 um2
clock skew (sign-off)      28.6 ps on clk, port registers within 11.1 ps
static drop                0.71% (4.98 mV) on VDD, 0.73% (5.10 mV) on VSS, fed at the M9 pins
power                      145.9 mW on the workload at TT, 86.1 mW of it in the SRAMs
coverage                   98.38% of lines, 96.57% of branches
mutants                    27 of 30 (90%), 19 of 20 in control logic (95%)
DRC deck                   no judged marker
LVS                        7 of 7 items
timed endpoints            133,450, 14 exceptions covering 448 endpoints
=========================  =====================================================

Worst paths
-----------

The twenty worst setup endpoints at SS and hold endpoints at FF in mode ``func`` were read from
``scripts/worst_paths.tcl``, one corner a session, on the parasitics of this run (``make worst-paths PATHS_SPEF_DIR=...``). The
list repeats the sign-off check's worst slack within 0.3 ps (setup +15.3 against +15.6 ps).
Shift mode has the same hold paths and no setup path within 250 ps.

=====================================  =====  ===========  ==================================
setup group (SS)                       paths  slack ps     what limits it
=====================================  =====  ===========  ==================================
DPD threshold ports to u_output        5      15.3 - 20.7  the 441 ps input budget, two hold
                                                           buffers of about 48 ps each, and
                                                           49 ps between the late arrival at
                                                           the reference register and the
                                                           early arrival at the capture
tracker engine to ring and weights     6      17.5 - 21.0  a 19-level add, compare and select
                                                           in one cycle (583 ps of logic)
peak detector sums                     5      19.8 - 21.1  five full adders in series and the
                                                           final XOR, mostly LVT cells
pulse builder, channelizer, generator  4      20.0 - 21.1  half a multiply a cycle: partial
                                                           products, a full adder row and a
                                                           ripple-carry add
=====================================  =====  ===========  ==================================

The setup paths stop at 15 to 21 ps because the repairs after the clock tree and at global
route aim 10 and 5 ps past zero, and stop there. The hold side is different:

=====================================  =====  ===========  ==================================
hold group (FF)                        paths  slack ps     what limits it
=====================================  =====  ===========  ==================================
scan SI links between neighbours       17     8.3 - 9.0    a QN to SI wire with no logic, and
                                                           the two flops on different clock
                                                           leaves 30 ps apart
tracker ring shift                     3      8.2 - 8.8    a QN to D wire between the rows of
                                                           the ring, on different leaves
=====================================  =====  ===========  ==================================

If the block had to gain margin, the next changes would be these. For the DPD thresholds, ask
the DPD side for a minimum input delay (a hold budget) in place of 0 ps, which would remove the
hold buffers and give back about 90 ps at SS; failing that, clock ``u_output``'s threshold
registers at the mean arrival rather than ahead of it. For the tracker, register the compare
before the select, which splits the 19 levels. For the sums and multiplies, let the repairs use
more SLVT cells (the share is 12% against a bound of 25%) and raise the global-route setup
margin from 5 to 20 ps. For hold, stitch the chains leaf by leaf after the clock tree, so that
neighbours in a chain share a clock buffer, and raise the routed hold margin from 3 to 10 ps,
at the cost of more hold buffers.

Not checked or estimated
------------------------

The kit has no antenna rules. The DRC deck ran on 126 of the die's 630 windows, and 76,220
markers lie in 14 rules that stock blocks break too, which the command does not judge. The SRAMs
are black boxes in the DRC and LVS, taken as their LEF pins, and the kit has no LVS deck, so the
metal and vias were traced to the cells' pins without device extraction. The routed netlist was
compared with the RTL with ``scan_en`` at 0 and without ``scan_out``, and 2,344 of 99,678
compare points rest on 20,000 random cycles rather than a proof. SRAM timing comes from a
typical-only view with a 10% derate, and SRAM power from each view's figure (86.1 mW) or, for
the static drop, the estimated 2, 3 and 5 mW. Power leaves out glitches, because the activity
comes from a simulation without cell delays.
