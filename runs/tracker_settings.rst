Tracker settings written during a decision
==========================================

A ring write of WEIGHT_STEP, WEIGHT_FLOOR, WEIGHT_CEIL or CARRIER_ENABLE is one event, so a
tracker decision must come out as the decision with the old value or as the one with the new
value, with the sum of the unit's weights kept. The decision engine read the enables carrier by
carrier in its scan steps, and the amounts read STEP, FLOOR and the ceilings combinationally, once
in the scan steps for the room and the moved total and again in the move steps. A write between
those cycles gave a room from one value and moves from the other.

The unit testbench of the tracker (tb/unit/tracker_tb.sv) drives three copies of ``cfr_tracker``
with the same passes and windows: one with the register written at an offset, one with the old
value held and one with the new value held. Each of the four registers is written in every cycle
from E - 2 to E + 25 of a decision, on each of the four units, 560 decisions in all. The held runs
are checked against outcomes worked by hand from the specification's rule, and the written run
must give the new outcome for a write up to cycle E and the old one after it, with the sum kept.

On the tracker of release 1.3 (``make unit-tests UNIT_BENCHES=tracker`` with that tracker as
``UNIT_RTL``) the bench failed::

    ERROR: ... SUM WEIGHT_CEIL[3]: WEIGHT_CEIL[3] 0xffff to 0x1800, L0, write in E+10: sum of weights 0x16700, was 0x16800
    ERROR: ... MISMATCH WEIGHT_CEIL[3]: ... weights 9900 1d00 1900 1800 ..., old value gives 9900 1d00 1900 1900 ..., new value gives 9a00 1d00 1900 1800 ...
    tracker: 560 decisions checked, 192 gave the old outcome and 224 the new

=============================  ===========================  =========================
register written               writes with neither outcome  first such write
=============================  ===========================  =========================
WEIGHT_CEIL[3]                 36                           E + 10
WEIGHT_STEP                    40                           E + 7
WEIGHT_FLOOR                   44                           E + 7
CARRIER_ENABLE, 0x81 to 0x03   24                           E + 8
CARRIER_ENABLE, 0x81 to 0x01   0                            none
=============================  ===========================  =========================

Each engine now copies the four settings in cycle E behind a clock gate of its own and uses only
the copy (commit b69b1fa). The bench then passed all 560 decisions in 0.5 s, with the new outcome
for every write up to E and the old one from E + 1. A copy of the tracker with a step value one off
failed the check against the hand-worked outcomes 224 times.

The bench drives the tracker's ports, so the latency of the register path at the block's top is
not covered. It writes one pair of values per register and one ceiling entry, one unit decides at a
time, and no pass or commit falls inside the decision.
