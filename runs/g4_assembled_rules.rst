Rule report on the assembled irbis_cfr_g4
=========================================

The rule report of each level passes on its own (0 trunk wire below M5, 0 padding violations,
0 shapes on reserved tracks for ``cfr_stage`` and for the top). The assembled report checks the
same three rules on the die as it is built, with the four copies of ``cfr_stage`` in place, and
it checks the merged GDS for metal on the reserved tracks. You run it, and its fault test, with::

    make rule-report-assembled LEVEL=irbis_cfr_g4 THREADS=2
    make rule-report-assembled-bad LEVEL=irbis_cfr_g4 THREADS=2

Both read the routed databases, DEFs and GDS of the build folder and never rebuild them. The
reports go to ``build/checks/irbis_cfr_g4_assembled/``. The check takes about 14 s and the fault
test about 25 s.

Method
------

The block's routed database is read once and recorded in its own coordinates: its cells with
the padding flag, its pins, its metal on M6 and M7 and its clock network with the wire below M5
and the pins of every net. The top is then read, and the record is placed into each copy by the
copy's origin and orientation (R0 for lane 0, MX for lane 1). Before any rule is counted, the
block's outline must land on each copy's box and every block pin on the abstract pin that the
top placed. The three rules are then counted as the level report counts them, with three
differences that the assembly needs:

* A top clock net that reaches a copy's ``clk`` pin is one net with the block's net on that pin.
  It is a leaf only if one of its parts drives a register, so the top's wire to a block is a
  trunk wire when the block's own tree begins behind the pin. Its via stacks may sit at the pins
  of either level.
* The block's rows stand off the top's rows (0.18 um in the north copies, 0.224 um in the
  south), so every padded cell is compared with the cells of all rows that overlap it in y, from
  both levels, not only with its own row.
* The copies' pin shapes count as metal of the top on the reserved tracks. Neither level's report
  sees them.

The top's reserved tracks are also written out, and the merged GDS is cut by them on M6 (60/0)
and M7 (70/0) with every block instance flattened.

A flat DEF of the die, read by the level report, was not used. It would have been about 280 MB,
it loses the block pins that the via stack allowance needs, and the level report's padding rule
compares cells of one row only, which misses a top cell beside a block cell.

Results
-------

=========================================  =========  ================  ================
count                                      top alone  ``cfr_stage``     assembled die
=========================================  =========  ================  ================
trunk nets                                 264        104               679
trunk wire below M5 (segments)             0          0                 3 (6.777 um)
cells under the padding rule               28,122     13,678            82,834
padding violations                         0          0                 0
shapes on reserved tracks                  0          0                 0
copy pin shapes on reserved tracks         not seen   not seen          0
merged GDS pieces on reserved tracks       not seen   not seen          0
=========================================  =========  ================  ================

The assembled die fails the trunk rule in three places, all in the top's wire::

    679 trunk nets across the levels, 3 wire segments below M5 outside via stacks, 6.777 um
    top clknet_leaf_0_clk M4 (88.944 105.072) (91.353 105.096)
    top u_lane0_stage2_clock4571 M3 (324.180 112.806) (324.198 115.077)
    top u_lane1_stage2_clock4572 M3 (324.180 95.427) (324.198 97.524)

The three nets drive the copies' ``clk`` pins (``clknet_leaf_0_clk`` both stage 1 copies, the
other two the delay buffers of the stage 2 copies). The top's flow and report take a block's
``clk`` pin for a register clock, so the nets are routed as leaves, without the clock trunk
rule, and the top report passes. In the die each feeds a block's trunk, and the router left a
jog of 2.1 to 2.4 um on M3 or M4 between the buffer's pin and the M5 wire to the block pin. A fix
belongs in the top's layout, either by routing the nets that drive block clock pins with the
clock trunk rule or by placing those buffers under the block pin's M5 column. If the team treats
a block's clock pin as a leaf, these three are no violation and the die's figures are 0, 0 and 0.

Fault test
----------

The fault test makes a copy of the block DEF with the M6 wire of the block's ``clk`` trunk moved
to M4, and a copy of the top DEF with ``u_lane1_stage2`` one M6 track (0.064 um) higher and a
top scan flop against the west side of the west-most padded cell of ``u_lane0_stage1``, half a
row off the block's row. The check must fail on all three, and it does::

    source            trunk below      padding     reserved
    top                         3            1            0
    u_lane0_stage1              1            1            0
    u_lane0_stage2              1            0            0
    u_lane1_stage1              1            0            0
    u_lane1_stage2              1            0         6559

The lowered wire is counted once in every copy, mirrored ones included, the shifted copy puts
6,525 wire and 34 pin shapes on the top's reserved tracks, and both cells at the crowded edge
are counted. A copy of the merged GDS with one block instance moved one M6 track up gives 1,740
pieces on reserved M6 tracks and fails as well.

What is not checked
-------------------

* Spacing and shorts between the top's wires and the blocks' wires are left to the sign-off
  DRC and LVS of the merged GDS.
* The top's own die pins are not counted on reserved tracks, as in the level report.
* The GDS check covers the reserved tracks only. Trunks and padding are counted on the
  databases, which the merged GDS was streamed from.
* Only the ``clk`` network enters the blocks. A top clock net that reaches any other block pin
  stops the check with an error rather than being skipped.
