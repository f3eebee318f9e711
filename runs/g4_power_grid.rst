Power grid of irbis_cfr_g4 and its static drop
==============================================

The top's grid has M1 and M2 rails, M5 straps that collect the rails, and an M8 and M9 mesh whose
M8 straps reach down to the M7 supply straps of the four copies of ``cfr_stage``. The levels share
the 2% static drop per rail of the specification (section Static drop of the levels): the block's
grid keeps 1% with ideal sources at its supply pins, and the top's grid the other 1%. Until the
sign-off's power and ir checks of the top run, the placement estimate stands in for them. You get
it with ``make place LEVEL=irbis_cfr_g4``, in ``3_place.drop.rpt``. It takes the power at default
activity at the slow corner (0.63 V), and every copy draws the power of the block's own sign-off
run (38.42 mW at g4pass2) at its supply pins. The block's own drop from that run (0.54% on VDD and
0.60% on VSS) is added at each copy's pins. The target fails when the top's grid drops more than 1%
on a rail, when a copy sums to more than 2%, or when the block's figures are missing.

Cause
-----

On g4pass2 the estimate read 11.52% on VSS. Its voltage file put the worst node at
``u_regs.drop_seen[3]`` (320.733, 84.780), and 325 of the 329 VSS nodes above 1% sat on one
rail, at y = 84.78 um, the first VSS rail above the halo of the south copies. That rail had no
stack to M5 between x = 8.592 and 162.192 um, over ``u_lane1_stage1``, nor over
``u_lane1_stage2``. It reached the M5 straps only in the west strip, the column and the east
strip. Every other rail had a stack at least every 3.072 um.

The M5 straps of the channel end at the south copies' halo, at y = 84.44 um, inside the VSS M8
strap (84.128 to 84.608 um). The M5 to M8 stack there stands off the M8 strap's centre line, and
its M6 landing meets a reserved track, so the grid script removes it after ``pdngen``. The removal
took every via and patch within 0.3 um of such a stack. The rail's own M2 to M5 stack on each strap
(three vias and an M3 patch) lies 0.26 um away, and 98 of them went with the M5 to M8 stacks. The
rail stayed connected at its ends, so the connectivity check passed and only the drop showed it.
The frozen outline has the south copies at the same height, and the same rail read 27.46%.

Fix
---

The removal now takes only the cuts from M5 to M8 and the M6 and M7 patches (490 shapes instead of
882). Every rail then has a stack at least every 3.072 um, and no rail end lies more than 3.042 um
from one, on both dies. The estimate still read 1.02% on VDD and 1.06% on VSS, at the densest
logic of the column (XOR and full adder cells near (230, 45) and (240, 161) um). There the drop
runs through the rails, their stacks, the M5 straps and the M5 to M8 stacks, which the reserved
tracks hold to one cut on each layer, while the M8 and M9 above lie in a bump area of the analysis.
Denser straps are the only remedy within the reserved tracks:

=================================  =============  ===========================================
M5 and M8 straps for each net      worst drop,    cost
                                   VDD and VSS
=================================  =============  ===========================================
M5 3.072 um, M8 2.56 um (before)   1.02%, 1.06%
M8 every 2.048 um                  0.95%, 1.00%   25% more M6 landings on the tightest layer
two rows of cuts, M5 to M8         0.87%, 0.91%   M6 landings 46 nm from the reserved tracks,
                                                  where 72 nm is needed (run route3)
M5 every 2.56 um (chosen)          0.91%, 0.90%   5% of M5's routing resources
M5 every 2.048 um                  0.76%, 0.72%   12% of M5's routing resources
M9 every 5.12 um                   1.02%, 1.06%   no effect
=================================  =============  ===========================================

The M5 straps now stand every 2.56 um for each net, and the block keeps 3.072 um. Every rail has
a stack at least every 2.56 um, with its ends within 2.64 um of one. No supply shape of the top
comes within a spacing of a reserved M6 or M7 track on either die, and the floorplan check passes.

Results
-------

The first two rows read g4pass2's own placement. The other trial die layouts keep g4pass2's
netlist, block views, floorplan and scan stage, and run this flow from the grid stage to the
placement. The frozen outline layouts run it from the floorplan, with the outline set to
379.080 x 189.540 um in the level settings for that run only. "Copies" gives the top's drop at
the copies' supply pins, and "with own" the sum with the block's own drop.

==========================  =============  =============  ==============  ==============  =======
layout                      grid           top, VDD and   copies, VDD     with own, VDD   verdict
                                           VSS            and VSS         and VSS
==========================  =============  =============  ==============  ==============  =======
g4pass2, former report      g4pass2        1.02%, 11.52%  not drawn       not drawn
g4pass2                     g4pass2        1.02%, 11.70%  0.02%, 0.06%    0.56%, 0.66%    FAIL
frozen outline              g4pass2        0.97%, 27.78%  0.02%, 0.04%    0.56%, 0.64%    FAIL
trial die                   removal fixed  1.02%, 1.06%   0.02%, 0.06%    0.56%, 0.66%    FAIL
frozen outline              removal fixed  0.95%, 0.88%   0.02%, 0.04%    0.56%, 0.64%    PASS
trial die (commit 1f13828)  final          0.91%, 0.90%   0.02%, 0.06%    0.56%, 0.66%    PASS
frozen outline              final          0.68%, 0.86%   0.02%, 0.04%    0.56%, 0.64%    PASS
trial die, strap removed    final          0.91%, 1.40%   0.02%, 0.06%    0.56%, 0.66%    FAIL
==========================  =============  =============  ==============  ==============  =======

The second row is higher on VSS than the first because 28 scan gates that stitching adds after
the grid stage are now joined to the supplies before the analysis, as the clock tree stage does
later. The copies' figures are those of the north copies, and the south copies read 0.04% on VSS
(0.64%). The report of the final trial layout reads::

    static drop VDD, mean   0.06 %, worst   0.91 %
    static drop VSS, mean   0.06 %, worst   0.90 %
      worst VDD node _076184_ (240.354, 160.650)
      worst VSS node _076163_ (239.733, 160.920)
    static drop at the copies' supply pins, each copy drawing 38.42 mW, and with its own 0.54 % on VDD and 0.60 % on VSS
      copy               VDD top   VDD sum   VSS top   VSS sum
      u_lane0_stage1      0.02 %    0.56 %    0.06 %    0.66 %
      u_lane0_stage2      0.02 %    0.56 %    0.06 %    0.66 %
      u_lane1_stage1      0.02 %    0.56 %    0.04 %    0.64 %
      u_lane1_stage2      0.02 %    0.56 %    0.04 %    0.64 %
    PASS: static drop within 1.00 % on the top's grid and 2.00 % with each copy's own

Every copy draws 61.0 mA through the 4,200 to 4,340 vias from the top's M8 onto its M7 straps,
so its current enters at its pins and not at its centre. The placement shifts when the M5 straps
move, so two more placements of each die were made with the straps shifted by 0.512 and 1.024 um.
With M5 straps every 3.072 um they read up to 1.07% on the trial die and 1.19% at the frozen
outline. With 2.56 um they read 0.87 to 0.93% on the trial die and up to 0.999% on VDD at the
frozen outline, next to the library SRAM's halo, where the rails end.

The check was seen to fail twice. With the VSS M5 strap at x = 240.5 um taken out of the column
after the grid stage, the top reads 1.403% on VSS and fails. With the block's own drop given as
1.98% on both rails (``BLOCK_SIGNOFF_FIGURES="38.42 1.98 1.98"``), every copy fails at 2.003% on
VDD and 2.02 to 2.04% on VSS. ``irbis_cfr``'s placement report is unchanged byte for byte, since no
block stands there.

The stages from the grid to the placement report take about 40 s on 3 threads, the report alone
8 s, and the clock tree and global route for the routing figures below 90 to 130 s.

Routing of the denser grid
--------------------------

Global route on the trial die gives 17 edges over capacity against 16 and +5.4 ps of setup
against +3.0 ps. At the frozen outline, which misses either way, three placements gave 946 to
1,026 edges over capacity against 536 to 1,391, and -35 to -78 ps of setup against -8 to -61 ps.
The spread between placements is larger than the difference, but the means are 21 ps worse with
the denser straps, so the next pass at the frozen outline should watch it.

Open points
-----------

* The estimate is no sign-off figure. The top's power is at default activity, and each clock gate
  carries the power of its whole clock net before the tree is built. The copies' power comes from
  the block's workload at the typical corner, but it is drawn at 0.63 V, and the block's own drop
  counts against 0.7 V. The sources are the analysis's default bumps.
* The drop at a copy's pins is read at the node that joins all its pin shapes, about the mean of
  the pins, not at the worst pin.
* The grid was not routed through detailed routing or checked by the rule report or the
  sign-off's DRC with the denser M5 straps.
* One frozen outline placement read 0.999% on VDD, so the margin there is small.
