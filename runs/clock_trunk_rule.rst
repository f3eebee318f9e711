Clock trunks that feed clock gates
==================================

The trunk rule holds every clock net above the leaf level to M5 to M7, and rule 1 of the rule
report measures its wire below M5. The clock trace took a net for a leaf as soon as one load was a
register or SRAM clock pin. A net that also drives a clock gate or a buffer carries the clock into
the subtree below them, so it stands above the leaf level of those registers, yet the trunk rule,
the router's layer hold, the ECO's low-trunk mend and the rule report all left it out. The trace
now takes a net for a leaf only when register and SRAM clock pins are all that it drives, in each
level and in the derivative's assembled report (flow/clock_nets.tcl,
scripts/g4_assembled_rules.tcl).

Such nets in the layouts
------------------------

A census of the clock networks found no net that drives a register beside a clock gate or a
buffer. The tree builder keeps the clock gates on nets apart from the registers.

=============================================  ===========  ==========  =========  ==========
layout                                         clock gates  trunk nets  leaf nets  both kinds
=============================================  ===========  ==========  =========  ==========
release 1.3, rebuilt from 8066a51 (metal_eco)  234          561         n/a        0
from-RTL build of 153c03e, after the tree      234          559         1,682      0
=============================================  ===========  ==========  =========  ==========

In release 1.3 each of the 234 clock gates, the 16 threshold gates that its change moved
included, hangs on a net without a register clock pin. Many of those nets carry the tree builder's
leaf names (``clknet_leaf_*``), but they drive gates and buffers alone, so they were trunks
already. The rule report of release 1.3 reads 561 trunk nets and 0 segments below M5 with the trace
as it was and as it is now, so no net changed its kind.

The report counts such a net
----------------------------

The planted copy ``gate_on_leaf`` of the check faults (tests/cases/check_faults) takes the routed
database of release 1.4 (the layout of run signoff10, commit df4b772), moves clock gate
``u_lane1_stage1.u_capture.u_clock_gate.u_cell`` from trunk ``clknet_leaf_0_clk`` to leaf
``clknet_leaf_598_clk``, which drives 41 register clock pins, and leaves the wire as routed. Both
traces were run on the same copy:

=======================  ===========  ==========================================  ===========
trace                    trunk nets   segments below M5 outside via stacks        verdict
=======================  ===========  ==========================================  ===========
as it was (153c03e)      528          3, all of ``clknet_leaf_0_clk``             FAIL
as it is                 529          44, of them 41 of ``clknet_leaf_598_clk``   FAIL
=======================  ===========  ==========================================  ===========

The three segments of ``clknet_leaf_0_clk`` are the landing of the gate's old pin, which the
move leaves without its pin. Only the present trace counts the leaf net's M3 and M4 wire (21 and 20 segments)::

    529 trunk nets, 44 wire segments below M5 outside via stacks, 29.246 um
    clknet_leaf_598_clk M4 (339.585 143.808) (340.257 143.832)
    clknet_leaf_598_clk M4 (339.117 143.808) (339.609 143.832)
    trunk wire below M5 44, padding violations 0, shapes on reserved tracks 0
    FAIL: 1 of 3 rules broken

The driver of the check faults, run on the same layout in 3 min 48 s, counts the case as failed
for its planted reason (runs/check_faults.rst).

The rule report of each new layout runs with the present trace: the sign-off run's figures are in
the README.
