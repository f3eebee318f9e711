irbis-cfr release 1.4
=====================

Release 1.4 of ``irbis_cfr`` fixes the tracker's decision for register writes that land while a
unit decides, and is laid out again from the RTL. The ports, pin order, outline, clocks, port
budgets, latency and the abstract are those of release 1.3, so a top level built on release 1.3
takes the new views without any change of its own. A part of release 1.4 needs new masks for every
layer. ID still reads 0x43465211, as in release 1.3, so software cannot tell the two releases
apart by ID.

Release 1.4 is commit df4b772. Run signoff10, ``make signoff SIGNOFF_ARGS=--record THREADS=8``
from a clean clone of that commit with the locked limits beside it, gave SIGNOFF PASS with 28
checks passed and every goal of the release met, and run release5 passed the release bars on the
same layout (runs/signoff10.rst).

The tracker's decision
----------------------

A unit decides in the cycle E in which a freed bank brings its window count to WINDOWS, and the new
weights are in force in cycle E + 24. In release 1.4 the decision uses WEIGHT_STEP, WEIGHT_FLOOR,
the eight WEIGHT_CEIL and CARRIER_ENABLE as they stand in cycle E (*irbis-cfr specification*,
section Tracker):

===============================================  ===============================  ================
ring write of WEIGHT_STEP, WEIGHT_FLOOR,          releases 1.0 to 1.3              release 1.4
WEIGHT_CEIL or CARRIER_ENABLE that lands
===============================================  ===============================  ================
up to cycle E                                     new value                        new value
in cycles E + 1 to E + 23                         old value in some steps of the   old value
                                                  decision and new in others
from cycle E + 24                                 old value                        old value
===============================================  ===============================  ================

In releases 1.0 to 1.3 such a write could change the sum of a unit's weights (a ceiling written from
0xFFFF to 0x1800 took 0x100 from one carrier and gave it to none), or freeze a unit although the
old and the new enables each had a carrier under budget. Each decision engine now takes one copy of
the four settings in cycle E, behind a clock gate of its own, and uses only that copy: 672
registers and 4 clock gates in all. The unit testbench of the tracker writes each setting in every
cycle from E - 2 to E + 25 of a decision on all four units and fails on the RTL of release 1.3
(144 of 560 decisions gave neither outcome) and passes on this one.

The threshold rule of release 1.3, which ignores a DPD update of 0, is now built from the RTL's own
cells, not from spare cells, so all 585 spare cells are free again.

Layout
------

``make signoff`` builds the layout from the RTL, runs the project's checks on it and then the
whole ``signoff run``. Two changes of the flow come with this release:

- Setup repair at global route changes only a few cells at a time. Sizing every cell together
  there moved 28,567 cells to SLVT in one run of this RTL and took the SLVT share to 29.7%, over
  the specification's 25% (run slvt1).
- The clock trace takes a net for a leaf only when register and SRAM clock pins are all that it
  drives, so a net that also drives a clock gate or a buffer is held to M5 to M7 and measured as a
  trunk. No such net stands in this layout or in release 1.3 (runs/clock_trunk_rule.rst).

==========================  ===============  ===============  ==============================
figure                      release 1.3      release 1.4      target of 1.4
==========================  ===============  ===============  ==============================
standard-cell area          23,854.6 um2     24,059.2 um2     at most 24,350 um2
placed cells                142,135          142,658
spare cells used            17 of 585        0 of 585
power on the workload, TT   140.27 mW        140.21 mW        at most 141.5 mW
setup slack at SS           +16.9 ps         +18.7 ps         at least +15.0 ps
hold slack at FF            +10.1 ps         +9.2 ps          at least +8.0 ps
clock skew on clk           40.7 ps          52.4 ps          at most 60 ps
SLVT share                  13.0%            13.3%            at most 25%
static drop, VDD and VSS    0.71%, 0.80%     0.71%, 0.73%     at most 2% each
==========================  ===============  ===============  ==============================

The figures are those of signoff9 and signoff10. Sign-off's worst setup path is still a DPD threshold
input (``dpd_thr_value[7]``). The flow's final report has the tracker's decision paths as its
worst, at +17.7 ps. The rule report passed (0, 0, 0 over 528 trunk nets), and so did the scan shift of
16 chains, the reset check, both equivalence jobs, the bench, the unit testbenches and the views,
whose release compare with release 1.0 found 0 differences in the outline, the abstract pins, the
reserved tracks and the pin table.

Rebuilding
----------

``make release-build RELEASE=1.4 THREADS=8`` adds a work tree of df4b772 under
``build/releases/1.4`` and runs ``make back-end views`` there. Run rebuild15 gave the final DEF of
signoff10 byte for byte in 1,261 s. The metal-only ECO stage of release
1.3 (``flow/metal_eco.mk``, ``flow/metal_eco.tcl``, ``eco/zero_threshold``) is kept in the tree
but is no longer part of the build or of CI. It runs at commit 8066a51, where ``make
release-build RELEASE=1.3`` uses it.

Known limits
------------

- ID reads 0x43465211, as in release 1.3, so software cannot tell the two releases apart by ID.
- The setup target is met with 3.7 ps to spare and the hold target with 1.2 ps, and the power
  target with 1.29 mW.
- Eight pairs of SRAMs still stand back to back with no gap, as in the earlier releases, because
  no rule of the macro maker asks for one. No check covers the shared edges (*irbis-cfr
  integration*, section Abutted SRAMs).
- The tracker's unit testbench drives the tracker's ports, so the latency of the register path at
  the block's top is not covered, and it writes one pair of values for each setting
  (runs/tracker_settings.rst).
- The DRC deck ran on 126 of the die's 630 windows, as in the earlier releases.
