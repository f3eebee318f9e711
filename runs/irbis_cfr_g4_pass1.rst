First pass of irbis_cfr_g4
==========================

The derivative was taken once through the whole flow on its trial floorplan: synthesis, scan,
floorplan, power grid, placement, clock trees, routing, ECO and GDS for the block ``cfr_stage``
and then for the top ``irbis_cfr_g4`` on the block's views, and a whole sign-off run of each
level in modes ``func`` and ``shift``. Both runs were made in a clean clone of commit 3427b7a
with the locked limits beside it::

    make final block-views LEVEL=cfr_stage THREADS=6
    signoff run signoff/cfr_stage.toml -j 4 --record
    make final LEVEL=irbis_cfr_g4 THREADS=6
    make g4-views rule-report flat-timing LEVEL=irbis_cfr_g4 THREADS=4
    signoff run signoff/irbis_cfr_g4.toml -j 4

The trial die was 420.660 x 210.330 um, larger than the specification's outline, because a
block of 153.360 x 92.880 um at 62% inside it leaves no room for two blocks and the centre
channel in the die that 62% over the whole die gives. The record *Frozen outline of irbis_cfr_g4*
follows the attempts at that die and the second pass (``g4pass2``).

Sizes
-----

=====================  =========  ===========  ===========  ====================
level                  estimate   synthesized  sign-off     placed (with spares)
=====================  =========  ===========  ===========  ====================
cfr_stage              30,000     27,814       27,068       31,709 (+195)
irbis_cfr_g4, own      54,000     48,886       47,838       62,531 (+650, 8 ties)
all levels             174,000    160,142      156,110      189,367
=====================  =========  ===========  ===========  ====================

The synthesized counts are the synthesis report's, the sign-off counts the size check's
(``synth_cells``). All levels count the top once and the block four times. The block's locked
ceiling is 60,000 cells and the top's 108,000.

Timing by class
---------------

Worst slack in ps, setup at SS and hold at FF, from the flow's own reports (placement with ideal
clocks and before hold repair). The block:

========================  ==============  ==============  ==============
class                     placement       global route    final
========================  ==============  ==============  ==============
register to register      -8.4 / -12.1    +15.1 / +9.9    +20.0 / +12.6
input to register         +63.0 / -1.9    +46.6 / +15.0   +26.4 / +14.4
register to output        +76.4 / +46.4   +86.5 / +31.3   +88.2 / +28.2
input to output           +28.4 / +45.2   +20.0 / +22.1   +20.4 / +26.6
========================  ==============  ==============  ==============

The top, with the blocks timed by their views:

============================  ==============  ==============
class                         placement       final
============================  ==============  ==============
top register to register      +7.0 / +3.4     +15.8 / +13.2
top register to block         +25.2 / +86.6   +20.4 / +50.7
block to top register         +40.7 / +80.4   +46.1 / +46.4
block to block                +25.1 / +173.7  +19.4 / +108.1
input port to register        +46.7 / +3.0    +12.7 / -3.9
register to output port       +59.4 / +42.1   +45.8 / +34.7
============================  ==============  ==============

Placed timing is within the 5% of the period that the RTL freeze asks for (-34 ps) in both
levels, -8.4 ps in the block and -9.4 ps at the top, so no RTL change was needed. Without repair
at placement the block's peak detector missed by 83.5 ps, on an adder row from ``u_peak.y1`` to
``u_peak.ratio_sum``, and the top by 378.3 ps. Setup repair at placement closes
both.

The project's flat timing across the levels (``make flat-timing``) read the first layout as:

=============================  ===========  ===========  =======
figure                         SS           FF           limit
=============================  ===========  ===========  =======
setup                          -2.0 ps      +106.5 ps    0
hold                           +32.1 ps     +3.8 ps      0
skew on clk, 37,525 registers  52.1 ps      45.3 ps      60 ps
port registers from the mean   20.7 ps      16.8 ps      30 ps
=============================  ===========  ===========  =======

The setup miss is inside every copy, from ``u_peak.limit_sum[0]`` to ``u_peak.limit_low[15]``,
which the block's own sign-off reads at +25.0 ps. Flat timing clocks the capture register 8 ps
before the launch register on that path.

Congestion
----------

The block's first global route overflowed 808 tracks on 646 edges, and the final one 2 tracks on
2 edges. At the top, logic placed in the centre channel gave 3,324 edges over the derated
capacity and 59 router markers at the channel's west mouth. A soft blockage over that mouth
alone left 114 edges over, all with free tracks, and no marker. A blockage over the whole
channel pushed the tracker into the east strip and cost 257 ps.

Verdicts
--------

``cfr_stage``: SIGNOFF PASS, 27 checks passed, in 17 min 54 s, at most 5.3 GB in one process.
Setup +21.9 ps, hold +12.4 ps, static drop within the block's 1%, DRC on 36 of 160 windows.

``irbis_cfr_g4``: SIGNOFF FAIL, 22 checks passed, in 46 min 27 s, at most 10.3 GB in one
process. The failures by class:

==========  ====================================================================================
class       items
==========  ====================================================================================
logic       equiv and rtl: the 12 ``scan_in`` pins of the copies differ from the RTL, which ties
            them low, because the chains drive them. rtl also leaves 1,084 registers undecided
            (``u_builder.product_i_high`` and others) with those differences elsewhere.
timing      slack: hold at FF -11.5 ps on 9 ``dpd_thr_value`` inputs to ``u_output.thr_value``.
            clocks: 16 of the 174 port registers 35.5 ps from the mean at SS, against 33.9.
power       power and ir: the locked limits give macro powers for fakeram7_256x32 and
            fakeram_256x64, which stand inside the copies, and the check stops because they are
            not macros of the top's layout.
decks       drc: 15 markers of V7.M7.EN.1 at the top's vias onto the blocks' M7 supply straps.
record      no row yet for the level in runs/signoff.csv.
==========  ====================================================================================

The other checks passed, among them bench, coverage (98.52% of lines, 96.76% of branches), the
mutants (26 of 30 and 19 of 20), gatesim, lvs, levels and both goals (2,000 samples per 1,000
cycles, latency 582 cycles). The project's assembled rule report found 3 segments (6.8 um) of
the top's wire to the blocks' ``clk`` pins below M5, which each level's own report takes for
leaf wire.

Plan for closure
----------------

* Gate each copy's ``scan_in`` with ``scan_en`` at the top, as the block gates its ``scan_out``,
  so that the copies see the RTL's 0 in functional mode.
* Clock the DPD threshold registers nearer the mean arrival, which answers both the hold miss at
  FF and the port spread at SS.
* Route the nets that drive the blocks' ``clk`` pins as trunks and keep V7 off the ends of the
  blocks' M7 straps.
* Find why flat timing and the block disagree by 27 ps on the peak detector's path.
* The power and ir checks cannot read a top whose SRAMs stand in its blocks. They stay open with a
  'tool:' reason, and the top's own drop estimate stands in.
* Move both levels to the outline of the specification (record *Frozen outline of irbis_cfr_g4*).

The runs of this pass are ``g4pass1`` in runs/runs.rst.
