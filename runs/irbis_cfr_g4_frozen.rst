Frozen outline of irbis_cfr_g4
==============================

The specification fixes the derivative's outline at the RTL freeze as the exact 2:1 die that 62%
starting utilization gives, counted over the whole die as for ``irbis_cfr``. The first pass
(record *First pass of irbis_cfr_g4*) ran on a trial die of 420.660 x 210.330 um at 50.1%. This
record derives the frozen outline, follows the attempts to lay the top out on it, and gives the
second pass, ``g4pass2``, which signs off the block at its new outline and lays the top out on the
trial die again.

Derivation
----------

The top's floorplan report counts the synthesized cells of both levels with their scan growth and
taps, and the 29 SRAMs, with the block four times (areas in um2):

=====================  =========  ===========  =========
quantity               top        block x 4    die
=====================  =========  ===========  =========
standard cells         7,991.2    16,286.0     24,277.2
scan flip-flop growth  1,011.3    1,763.6      2,774.9
taps                   155.6      371.6        527.2
SRAMs                  1,404.5    14,044.8     15,449.3
total                                          43,028.5
=====================  =========  ===========  =========

At 62% that asks for a core of 69,400.8 um2. With the margins of ``irbis_cfr`` (2.160 um) and the
die on the site and row grids, the smallest exact 2:1 die at no more than 62% is 379.080 x
189.540 um, a core of 374.760 x 185.220 um in 686 rows, at 61.99%. One row lower gives 62.17%.
This outline is fixed in the specification. Its margin is small: the top's synthesized area moved
by 66 um2 with the block's timing views over the trials, and the die goes over 62% at a total of
43,036 um2.

Two copies above each other with the centre channel between them fit this core only with a lower
block. ``cfr_stage`` is therefore 144.720 x 79.920 um with core margins of 10 sites and 4 rows,
73.2% inside the block, which leaves a central column of 57.3 um and a centre channel of 25.1 um.
Its capture read port moved to the east edge, so that the west copies reach the channelizer in the
column without crossing the channel's mouth, and its pulse tap and allocator pins moved to the east
end of the south edge, so that the pulse builder stays in the column. Its spare groups went to a
30 um pitch with an SRAM halo of 1.62 um, since the 36 um grid left two groups without room in the
narrower SRAM channels and a cell 44.4 um from the nearest group.

Attempts at the frozen die
--------------------------

=========  ===========================================  ==========================================
run        change                                       result (setup at SS, hold at FF)
=========  ===========================================  ==========================================
frozen1    die 380.160 x 190.080, block 153.360 x       column 40.9 um, global route overflow
           82.080                                       8,687 tracks at the channel's west mouth,
                                                        -83.5 ps, stopped before detailed routing
frozen2    block 144.720 x 79.920, capture port east,   global route overflow 386 tracks, +4.5 ps
           die 379.080 x 189.540
frozen3    top pins spread over the new edges           pulse builder spilled into the channel,
                                                        overflow 11,677 tracks, -134.2 ps
frozen4    taps and allocator pins east, channel        global route 1,303 tracks over, +3.6 ps;
           mouth blocked across the column              routed, final -9.2 ps (10 DPD threshold
                                                        inputs) and +6.6 ps, 0 router markers
frozen5    block spares at 30 um                        global route -15.3 ps, stopped at the
                                                        floor of 13.6 ps
frozen6    scan gates before the blocks' inputs         global route -48.1 ps, 838 edges over;
                                                        routed with the floor at 10%, the ECO's
                                                        reroute of 17 clock trunks below M5 did
                                                        not converge and left 12 open nets
=========  ===========================================  ==========================================

The cause of the first failure was the column. At 40.9 um the pulse builder, the tracker's ring and
the ring's FIFOs spilled into the channel and the west strip, and 1,128 nets then had to pass the
channel's west mouth, across which the router counted 957 tracks. The narrower block, the capture
port on the east edge and the mouth kept free across the column cured that (frozen4). The later
runs show how narrow the margin still is: the block's new spare grid changed its timing views,
which moved the top's synthesis, and 12 gates in the scan chains moved its placement, and global
route then missed by 15 and 48 ps. The layout therefore stays on the trial die for the second pass
(commit 2aac268), with the new block, until the top's logic packs into the column with room to
spare.

Second pass
-----------

``g4pass2`` is the block at 144.720 x 79.920 um and the top on the trial die, built in a clean
clone of the merged frozen-outline work (the tree of commit 2aac268, whose later commits change no
layout input) with ``make final block-views LEVEL=cfr_stage THREADS=6`` and ``make final
LEVEL=irbis_cfr_g4 THREADS=8``.

``cfr_stage``: SIGNOFF PASS, 27 checks passed, in 21 min 22 s, at most 4.9 GB in one process,
with ``--record``. Setup +22.8 ps at SS, hold +4.7 ps at FF, static drop 0.60% against the
block's 1%, 38.42 mW on the workload, coverage 100% of lines and branches, mutants 90% and 95%,
DRC on 36 of 120 windows.

The top on the trial die with the new block: global route -0.2 ps with 9 edges over capacity, all
with free tracks, and a final +4.4 ps at SS and +5.7 ps at FF with no router marker. The central
column is 98.7 um and the centre channel 45.8 um. Flat timing across the levels:

=============================  ===========  ===========  =======
figure                         SS           FF           limit
=============================  ===========  ===========  =======
setup                          -4.8 ps      +102.5 ps    0
hold                           +32.8 ps     +11.8 ps     0
skew on clk, 37,525 registers  58.0 ps      38.7 ps      60 ps
port registers from the mean   19.1 ps      11.9 ps      30 ps
=============================  ===========  ===========  =======

The setup miss is the block's path from ``u_peak.limit_sum[0]`` to ``u_peak.limit_low[15]``
again, which the block's sign-off reads at +23.6 ps. Flat timing clocks its capture register 7.3 ps
before the launch register and finds 279 drivers of each copy without parasitics, so the two
timers disagree on the block's clock and wires. The assembled rule report counts 2 wire segments
(4.3 um) of the top's nets to the blocks' clock pins below M5, and 0 padding violations and 0
shapes on reserved tracks. The floorplan check passes (50.18% over the whole die, 16 chains with
38,064 flops, 12 block chains passed once each).

``irbis_cfr_g4``: SIGNOFF FAIL, 27 checks passed, in 61 min 9 s, at most 11.8 GB in one process,
with ``--record``. Only power and ir failed, both on the locked macro powers of SRAMs that stand
inside the copies (signoff/pending, with a 'tool:' reason). The first pass's other failures are
gone: equiv and rtl pass now that a gate with ``scan_en`` stands before each copy's ``scan_in``,
and slack and clocks pass with the DPD threshold registers 45 um in from the east edge.

=============================  =============  ==================
figure                         g4pass1        g4pass2
=============================  =============  ==================
setup at SS, hold at FF        +11.4, -11.5   +6.0, +3.4 ps
port registers, func SS        35.5 ps over   pass
macro inputs (equiv, rtl)      12 differ      0
DRC markers judged             15             0 (190 of 946
                                              windows)
checks passed                  22             27
=============================  =============  ==================

The bench, coverage (98.52% of lines, 96.76% of branches), mutants (26 of 30 and 19 of 20),
gatesim, lvs, levels and both goals passed again. The sign-off timing takes the block from its
Liberty views, so the top's figures leave out the paths inside the copies, which the block's own
run and the project's flat timing cover.

