Timing of cfr_stage against its sign-off
========================================

The block ``cfr_stage`` of run g4pass2 signed off with +22.8 ps of setup at SS. On the same
layout, the flow's final timing report (``make timing-report LEVEL=cfr_stage``) read -4.8 ps on
``u_peak.limit_sum[0]`` to ``u_peak.limit_low[15]``, which sign-off reads at +23.6 ps, and the flat
timing across the levels (``make flat-timing LEVEL=irbis_cfr_g4``) read -4.8 ps on that path in
every copy. Every figure here is of the layout of run g4pass2, whose build was copied and read as
it is. No layout stage was run again.

Clock of the path
-----------------

The clock was compared net by net from ``clk`` to the launch and capture registers in three
sessions: the finishing stage's reading (the routed database with its constraints and wires read
as ``flow/cfr_stage/finish.tcl`` reads them), the final timing report's, and sign-off's, repeated
from its own timing script and parasitics in the sign-off folder. The finishing stage and the
final timing report agree on every net to 0.001 ps. Sign-off's extraction differs by at most
0.57 fF of wire on a clock net, and it takes the clock 1.3 ps later to the launch register and
1.2 ps later to the capture register.

Each net below is driven by the clock buffer of the same name (``clkbuf_0_clk`` for
``clknet_0_clk``), and ``clk`` by the port. Each pair of figures is the final timing report's,
which is also the finishing stage's, and sign-off's. The delays are those of the driver and of the
wire to the next pin on the path, at SS with the derates, late on the launch path and early on the
capture path.

==================  =====  =============  =======================  =====================
net                 loads  wire fF        late ps                  early ps
==================  =====  =============  =======================  =====================
clk                 1      2.28 / 2.47    16.5, 1.2 / 18.4, 0.0    13.0, 0.9 / 14.6, 0.0
clknet_0_clk        7      17.76 / 18.33  34.8, 11.0 / 35.0, 11.3  29.7, 8.6 / 30.0, 8.9
clknet_1_0_0_clk    3      5.85 / 6.02    30.0, 3.3 / 30.3, 3.4    25.8, 2.5 / 26.0, 2.7
clknet_3_0_0_clk    8      7.07 / 6.95    25.9, 2.7 / 25.9, 2.8    22.3, 2.1 / 22.3, 2.2
clknet_5_6__f_clk   6      2.34 / 2.24    34.9, 0.9 / 34.8, 1.0    29.7, 0.9 / 29.6, 0.9
clknet_leaf_41_clk  23     1.95 / 1.59    37.8, 1.0 / 37.4, 1.0
clknet_leaf_44_clk  22     2.07 / 1.77                             31.3, 0.3 / 31.0, 0.3
==================  =====  =============  =======================  =====================

=====================================  =========  ============  =========
clock arrival at SS                    finishing  final report  sign-off
=====================================  =========  ============  =========
launch, late, ``limit_sum[0]/CLK``     199.97 ps  199.97 ps     201.22 ps
capture, early, ``limit_low[15]/CLK``  167.26 ps  167.26 ps     168.43 ps
common path pessimism given back       25.47 ps   25.47 ps      25.60 ps
=====================================  =========  ============  =========

The two paths part below ``clkbuf_5_6__f_clk``, at ``clknet_leaf_41_clk`` to the launch register
and ``clknet_leaf_44_clk`` to the capture register. The capture register takes its clock 7.2 ps
before the launch register in all three sessions, which is the derate on the part of the tree
that the two registers do not share. The clock is therefore not where the sessions differ.

Cause
-----

The data path differs. In the final timing report four full adders of the limit adder took
6.0 to 6.8 ps more from CI to CON than their tables give, 25.7 ps in all:

=========  =============  ==========
adder      final report   sign-off
=========  =============  ==========
_50137_    28.9 ps        22.8 ps
_50139_    29.3 ps        22.5 ps
_50141_    29.4 ps        22.6 ps
_50147_    39.7 ps        33.7 ps
=========  =============  ==========

Each of these adders has one input from a carry register whose D is tied low
(``u_peak.limit_carry[2]`` to ``[5]``), which cannot change while ``scan_en`` is held at 0, as mode
``func`` holds it. The layout tool's timer then takes the adder's two other inputs for inputs that
switch together and adds a delay for that. Neither the kit's tables nor sign-off's timer have such a
term. The term goes when ``scan_en`` is free or held at 1, and adder ``_50135_``, both of whose
register inputs are tied, gets none. The finishing stage frees ``scan_en`` so that repairs reach the
shift paths, so the path reads +21.1 ps in that reading. The term changes 474 of the 12,594 setup
ends of the block at SS by more than 0.5 ps, the bits of ``u_peak.limit_low`` most, by up to 25.9
ps. The flat timing holds ``scan_en`` at 0 too, so it added the same term in every copy.

With that term left out, the layout tool's report still differed from sign-off in two ways:

* A port delay whose constraints give a reference register (the register nearest the mean clock
  arrival) counts from that register's late arrival at launch and from its early arrival at
  capture. Sign-off's timer takes one arrival for both, so the worst path from an input port to an
  output port read 17.3 ps worse at FF (``capture_release`` to ``capture_tags``) and 30.4 ps worse
  at SS in mode ``shift`` (``scan_en`` to ``scan_out[2]``). Reading both corners in one session also
  picks one reference register for both, where sign-off picks one at each corner.
* The layout tool's extraction gives about 11% more wire capacitance than sign-off's, so a path
  between registers reads a few ps worse (``u_peak.magnitude_sum[13]``, +20.0 against +26.6 ps).

None of this is in the layout, and sign-off's figures stand.

Fix
---

``make timing-report`` now runs in OpenROAD, whose timer and extraction sign-off runs. It reads the
final DEF, extracts the wires once into ``6_final.rcx.spef`` with the platform's via resistances,
and times each mode at each corner in a session of its own, with the wires read before the
constraints. A session that stops before its summary fails the target even where
``signoff/pending`` lists the mode. The summary of each session is
``reports/6_final.MODE.CORNER.rpt``::

    mode       func
    corner     slow
    setup WNS       22.8 ps
    hold WNS        35.0 ps
    slew, capacitance and fanout violations 0 0 0

The flat timing stays in the layout tool, which times the flattened derivative in about 10 s a
corner, and now times the inputs of every gate one by one. It also sorts the drivers that no SPEF
annotates by level and reason into ``flat.CORNER.unannotated.tsv`` and fails on any driver with a
load and no parasitics, where it failed before only above 1,000 in a copy. It also reports the
worst setup and hold of the ends inside the copies.

Drivers without parasitics
--------------------------

The 279 drivers of each copy and the 970 of the top that the flat timing reads without parasitics
drive no load. The extraction writes no net for them because they have no wire. Sign-off reads the
same 279 in the block.

======================================================  ========  ======
driver                                                  per copy  top
======================================================  ========  ======
spare cell outputs with no net (12 a group)             180       792
adder outputs (``FAx1`` SN or CON) with no net          90        30
adder outputs on a net with no load and no wire         9         144
unused half of a metal revision tie (``u_high``)        0         4
with a load                                             0         0
======================================================  ========  ======

None of them matters for timing. A copy whose block SPEF is cut to its first net shows 34,878
drivers with a load, and the check fails on each copy.

Results
-------

``make timing-report`` of ``cfr_stage``, worst path of each group, layout of run g4pass2:

=================================  ===========  ===========  ===================
group                              before       after        sign-off of g4pass2
=================================  ===========  ===========  ===================
func, SS, setup                    -4.8 ps      +22.8 ps     +22.8 ps
func, SS, hold                     +35.0 ps     +35.0 ps     +35.0 ps
func, FF, setup                    +90.8 ps     +108.1 ps    +108.1 ps
func, FF, hold                     +11.8 ps     +12.0 ps     +12.0 ps
shift, SS, setup                   +1,750.2 ps  +1,780.6 ps  +1,780.6 ps
shift, SS, hold                    +13.4 ps     +13.4 ps     +13.4 ps
shift, FF, setup                   +1,856.4 ps  +1,872.9 ps  +1,872.9 ps
shift, FF, hold                    +4.9 ps      +4.7 ps      +4.7 ps
limit_sum[0] to limit_low[15], SS  -4.8 ps      +23.6 ps     +23.6 ps
=================================  ===========  ===========  ===================

Each worst path after the fix ends where sign-off's does. The top's report on its layout of run
g4pass2 also reads its sign-off's figures now (setup +6.0 ps at SS, hold +3.4 ps at FF, shift
setup +267.8 and +464.4 ps), where the layout tool's report read +4.4, +5.7, +539.7 and
+1,219.8 ps.

``make flat-timing LEVEL=irbis_cfr_g4`` on the layouts of run g4pass2:

=====================================  ======================  ===================
figure                                 before                  after
=====================================  ======================  ===================
setup at SS                            -4.8 ps, in the copies  -1.5 ps, in the top
setup at SS inside the copies          -4.8 ps                 +20.0 ps
hold at SS                             +32.8 ps                +32.8 ps
skew on clk at SS                      58.0 ps                 58.0 ps
port registers from their mean at SS   19.1 ps                 19.1 ps
setup at FF                            +102.5 ps               +102.5 ps
hold at FF                             +11.8 ps                +11.8 ps
hold at FF inside the copies           not reported            +12.0 ps
skew on clk at FF                      38.7 ps                 38.7 ps
port registers from their mean at FF   11.9 ps                 11.9 ps
drivers with a load and no parasitics  not reported            0 of 2,086
=====================================  ======================  ===================

The flat setup at SS still misses, by 1.5 ps, on ``dpd_thr_value[13]`` to
``u_output.thr_value[13]`` in the top. That path was behind the -4.8 ps before. The DPD threshold
budget counts from the register nearest the mean clock arrival, and the flat timing takes the mean
over all 37,525 registers, the copies' included (321.4 ps at SS). The top's sign-off sees the
copies as macros and takes the mean of the top's own registers. Its reference register,
``u_tracker.gen_engine[1].changed``, arrives 7.0 ps earlier in the flat timing's reading
(314.4 ps), and the path reads +6.0 ps there. The input carries three hold buffers (about 124 ps)
for the hold window at these inputs. This miss lies in the top's layout and its port budget, not
in the flat timing, and is left open.

Not checked
-----------

* Whether the switching term that the layout tool adds is real in silicon. No circuit simulation
  of the adder with those inputs was run. If it were, ``limit_low[15]`` would have about -2 ps.
* ``make worst-paths`` and the block's timing views still time with the layout tool's default.
* ``make timing-report`` of ``irbis_cfr`` was not run, since this build holds no layout of it.
* The final timing report now takes about 2 minutes for ``cfr_stage`` (0.9 GB a session) and
  5.5 minutes for the top (1.9 GB a session) on 3 threads, where the layout tool took seconds. The
  extraction's memory was not measured.
