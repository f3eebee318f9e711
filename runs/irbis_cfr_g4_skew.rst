The derivative's skew on clk after g4pass4
==========================================

Run g4pass4 won back the top's setup in both modes, but its layout spread the registers of the die
over 86.8 ps of clock arrival at SS in the flat timing (67.9 ps listed before, in g4pass3), and the
top's clock report read 92.6 ps at SS and 63.8 ps at TT. This record follows the working builds
that found the causes, the layouts that were tried, and the sign-off run of the one that was kept,
g4pass6. Every run is ``make back-end LEVEL=irbis_cfr_g4`` on six threads, then ``make
flat-timing LEVEL=irbis_cfr_g4``, over the block's layout and views of release 1.4's flow, which
none of these changes touch. Arrivals are at SS, midway between early and late.

Causes
------

The clock arrivals of the top's registers, grouped by the clock gate that they stand behind, were
read on each stage of g4pass4's layout: after the tree builder, after the clock stage's edits,
after the repairs of the clock stage (placement estimates), at global route (global route
estimates), and routed (extraction).

- Directly after the tree builder, the four unit weight groups of the tracker stood together
  (means 318.8 to 319.4 ps). The repair after the tree, which may move clocks since the edited
  tree is handed back to it, moved unit L0's 30 ps later: the root buffer of that group's subtree
  became a BUFx4 driving nine buffers (a slew of 62 ps) where the other units have a BUFx16f.
  Unit L0's weights then stayed 30 ps behind the other units' to the end.
- On the global routes the tracker's groups came some 25 ps later against the builder's and the
  channelizer's than on the placement estimates (for instance the tracker's decision datapath
  behind ``u_tracker.u_gate`` at a mean of 362.7 ps against 339.0 ps for the builder), and routed
  they stayed apart. The tree is balanced on placement estimates alone.
- The copies' ``clk`` pins were balanced so that the latest registers of the block, which the
  block's timing view gives as its clock tree path, meet the top's mean: routed, the copies'
  registers came on average 11 ps before the top's (334.6 against 345.5 ps in g4skew1), and the
  stage 1 copies' earliest set the low end of the skew. This is read from the arrivals; the
  layout tool does not report which figure of the view it balances by.

Runs
----

=========  =================================================  ============================================
run        change                                             result
=========  =================================================  ============================================
g4skew1    trees evened out on the global routes within       global route -5.8 ps; final func +0.6 ps,
           40 ps, rounds judged by the data paths' slack      hold +10.7 ps; flat setup -0.2 ps, skew
                                                              66.3 ps, port offset 19.1 ps; clock report
                                                              74.7, 58.3, 48.7 ps at SS, TT, FF
g4skew2    g4skew1, and every copy one SLVT buffer later      global route -13.2 ps; final func +4.0 ps,
           after the evening out                              hold +9.7 ps; flat setup -2.4 ps (engine 3's
                                                              decision datapath), skew 54.7 ps, port
                                                              offset 18.7 ps; clock report 53.4, 39.3,
                                                              35.3 ps
g4skew3    as g4skew2 with an LVT buffer                      global route -15.8 ps; final func -5.3 ps;
                                                              flat setup -9.9 ps, skew 57.8 ps
g4skew4    g4skew2 with the tree handed back to the           global route -21.0 ps, over the level's 3%:
           repairs after the copies' buffers                  stopped
g4skew5    g4skew4 with 10 ps of skew that the evening out    the same trees and global route as g4skew4
           may spend on data paths
g4skew6    g4skew2 with the tree handed back to the ECO's     the ECO's result unchanged
           repairs
g4skew7    g4skew2 with engine 3's held amounts on a          ECO setup +0.8 ps, but the leaf then drove a
           buffer hung on their leaf                          buffer beside registers and one trunk lay
                                                              below M5: not kept
g4skew8    g4skew2 with engine 3's held amounts on a          final func +7.0 ps, hold +9.7 ps; shift
           buffer fed from the net that feeds their leaf's    +263.9 ps; flat setup -0.8 ps
           buffer (75b5a6a)                                   (``thr_value[15]``), hold +31.7/+11.5 ps,
                                                              skew 54.7 ps, port offset 19.0 ps; clock
                                                              report 53.7, 39.3, 35.3 ps, port offsets
                                                              19.4, 16.9, 15.4 ps
g4skew9    the copies one SLVT buffer later in the clock      global route -9.7 ps; final func +1.5 ps;
           stage instead, before the evening out              flat setup -17.1 ps, skew 67.5 ps, port
                                                              offset 24.4 ps; clock report 60.0 ps, port
                                                              offset 31.3 ps at SS
g4skew10   g4skew8 with the ECO's setup uncertainty at the    flat setup -0.2 ps, final func +7.6 ps, hold
           DPD threshold registers 18 ps in place of 15       +9.7 ps
g4skew11   g4skew8 with the copies' buffer a BUFx6f (SLVT),   global route -21.0 ps on engine 3's decision
           6.5 ps earlier at the stage 1 pins on g4skew8's    datapath, over the level's 3%: stopped
           wires
g4skew12   g4skew11 with the held amounts' mend on the        the mend found no engine with a gap of 30 ps
           global routes as well                              before the repairs there; as g4skew11
g4skew13   g4skew8 with the held amounts' mend on the         the mend found no engine; the same layout as
           global routes as well                              g4skew8
g4skew14   g4skew8 with the ECO's setup uncertainty at the    flat setup -1.6 ps, final func +7.7 ps
           DPD threshold registers 20 ps
g4skew15   g4skew8 with the ECO's setup uncertainty at the    final func +7.7 ps, hold +9.6 ps; shift
           DPD threshold registers 24 ps (c30afdd)            +263.9 ps, hold +9.6 ps; flat setup +3.1 ps,
                                                              hold +31.9/+11.4 ps, skew 54.7/38.3 ps, port
                                                              offset 18.9/9.8 ps; clock report 53.3, 39.3,
                                                              35.3 ps, port offsets 19.4, 16.9, 15.4 ps
=========  =================================================  ============================================

The evening out at global route was tried before g4skew1 in a session of its own on g4pass4's
placed tree: judged by skew alone, without the data paths, global route ended at -19.0 ps, with a
bound of 30 ps at -23.0 ps and with four rounds at -20.1 ps, against -5.8 ps with the bound of 40
ps and two rounds that g4skew1 keeps. The layout tool counted the skew on ``clk`` at 125.0 ps
before and 87.9 ps after; its count takes the blocks by their views and all ways and edges, so it
does not meet its bound of 40 ps. The same step on g4skew1's routed database undid its only round
both times (bounds of 40 and 30 ps): the rerouted trees came out wider (86.1 and 93.0 ps against
84.2 ps by its count).

With the evening out the tracker's groups came together routed: in g4skew8 their means lie between
333.8 and 361.1 ps, unit L0's unit weights at 347.3 ps against 348.3 to 354.5 ps for the other
units', and the copies' buffers moved the stage 1 copies' ``clk`` pins from 157.0 ps (g4skew1) to
170.4 ps, which took the copies' registers to the top's. Flat timing then read engine 3's decision
datapath 2.4 ps short: its launch register stands on a long branch of the evened-out tree and its
capture register behind ``u_tracker.u_gate``, and the paths out of the 16 held amounts had 35.5 ps
to spare. g4skew8's ECO clocks those 16 registers from a buffer of their own, fed beside their
leaf's buffer, so that every clock net still drives registers alone or buffers alone. The other
three engines kept their clocks (6.4, 3.4 and 22.4 ps into, 26.5, 9.5 and 12.1 ps out in the ECO's
timing).

The DPD threshold inputs in the flat timing
-------------------------------------------

g4skew8's flat timing read the DPD threshold input ``dpd_thr_value[15]`` 0.8 ps short at SS, where
the top's own final timing, which times as sign-off does, read +10.0 ps on the same path. The flat
timing reads these paths with the layout tool, which times the port budget's reference register
late and the capturing register early, and counts the budgets from the mean arrival over all
registers of the die (344.6 ps), 3.8 ps after the mean of the top's own registers (340.8 ps), since
the copies' registers came 6 ps after the top's. The ECO had timed the threshold registers' setup
with 15 ps of uncertainty, 5 ps below the constraints' 20 ps, which aims at sign-off's reading
(frozen14). Hold at FF had room there: 13 ps and more in the top's final timing and 20.6 ps and
more in the flat timing. g4skew15 times their setup in the ECO with the constraints' 20 ps and the
3.8 ps, rounded to 24 ps, and keeps hold aimed at sign-off; the flat setup came to +3.1 ps, its
worst end now engine 0's decision datapath, and the threshold registers' hold at FF in the top's
final timing to 11.9 ps. The figures with 18 and 20 ps (-0.2 and -1.6 ps) show that the ECO's
choice of cells on these short chains moves the result by a few ps either way.

The copies' buffer could also be a stronger one: a BUFx6f in place of the BUFx2 took the stage 1
copies' pins 6.5 ps earlier on g4skew8's wires, about what would bring the copies' registers to
the top's mean, but the layout that it gave (g4skew11) stopped at global route.

g4pass5 and g4pass6
-------------------

g4pass5 was ``make signoff LEVEL=irbis_cfr_g4 THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone of
75b5a6a with the lock beside it. Its block passed with 27 checks (final DEF sha256
599b5d3cf5691588, as in g4pass4), and its top's final DEF equalled g4skew8's (20e62107983f4dd5);
it was stopped in the top's final timing once g4skew15 had met the flat timing.

g4pass6 is the same command in a clean clone of c30afdd. The block passed with 27 checks, and the
top passed 28 and is open on ir alone (1.104% on VSS at ``u_lane1_stage2``, as in g4pass4), in 98
minutes for both levels. Its final DEFs equal the working builds' (sha256 4b948c133f8e50aa for the
top, as g4skew15; 599b5d3cf5691588 for the block, as g4pass4). The project's checks in the same run
gave the figures of g4skew15.

========================================  ===========  ===========  ===========
figure                                    g4pass3      g4pass4      g4pass6
========================================  ===========  ===========  ===========
flat skew on clk at SS                    67.9 ps      86.8 ps      54.7 ps
flat skew on clk at FF                    n/a          47.5 ps      38.3 ps
flat port offset at SS                    30.1 ps      27.1 ps      18.9 ps
flat setup at SS, hold at FF              -10.0 ps     +1.4, +8.6   +3.1, +11.4
top's clock report, skew SS, TT, FF       60.6 ps      92.6, 63.8,  53.3, 39.3,
                                                       48.7 ps      35.3 ps
top's clock report, port offset SS        n/a          33.6 ps      19.4 ps
sign-off, mode func setup SS, hold FF     +4.3, +2.9   +2.5, +4.3   +7.7, +9.6
final timing, mode shift setup SS         met          +265.6 ps    +263.9 ps
global route setup                        within 2%    -18.9 ps     -13.2 ps
========================================  ===========  ===========  ===========
