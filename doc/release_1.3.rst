irbis-cfr release 1.3
=====================

Release 1.3 of ``irbis_cfr`` fixes a fault of the threshold updates in metal alone, on release
1.2's routed database. A DPD update whose ``dpd_thr_value`` is 0 now writes nothing, and the
threshold keeps its value. A threshold of 0 makes every local maximum a peak whose clipping error
is the whole sample, so that stage cancelled the antenna's signal rather than its peaks, and a
DPD whose link has failed can send exactly that value. ID reads 0x43465211, metal revision 1.
The base layers, the cells, the ports, the pin order, the outline, the clocks, the port budgets
and the latency are those of release 1.2, and the abstract and pin table equal release 1.0's, so
a top level built on release 1.2 takes the new views without any change of its own. A part of
release 1.3 needs new masks for M1 to M7 and their cuts V1 to V6 only.

Release 1.3 is commit 8066a51, which rebuilds release 1.2 from commit 60c9529 and applies the
change. Run signoff9, ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 8066a51 with the
locked limits beside it, gave SIGNOFF PASS with 29 checks passed and every goal of the release met,
and run release4 passed the release bars on the same layout (runs/signoff9.rst).

The threshold write
-------------------

=====================================================  =====================  ==============================
at one edge                                            releases 1.0 to 1.2    release 1.3
=====================================================  =====================  ==============================
DPD update of 0                                        writes 0               writes nothing
DPD update of 0 and a ring write of the same threshold  writes 0               the ring write is taken
DPD update of another value and a ring write of the     the DPD value          the DPD value
same threshold
ring write of 0                                        taken                  taken
=====================================================  =====================  ==============================

If your system needs a threshold of 0, write THRESHOLD over the ring (*irbis-cfr interface*,
section Threshold updates). The testbench's run ``zero_threshold`` shows each case and fails on
release 1.2's RTL (runs/vectors_1.3.rst).

The RTL holds the rule in the threshold write of the register file, after the threshold input
registers, and sets ``METAL_REVISION`` to 1. That is its only change since release 1.2.

How it is made
--------------

``make signoff`` rebuilds release 1.2 from commit 60c9529, applies the change list
``eco/zero_threshold/changes.txt`` with ``make metal-eco``, and signs off the changed layout.
Seventeen spare cells of seven groups make a 16-bit zero detect on the threshold input registers'
outputs, gate the DPD write strobe at the driver of the threshold decode, and shorten the enable of
one threshold clock gate, and revision bit 0 moves to its high tie cell. No cell is added, removed,
moved or resized, and only the 46 nets of the change list are routed again: the stage holds every
other net and fails if any of them changes (runs/zero_threshold.rst, runs/metal_eco.rst).

==========================  ===============  ===============  ==============================
figure                      release 1.2      release 1.3      target of 1.3
==========================  ===============  ===============  ==============================
standard-cell area          23,854.6 um2     23,854.6 um2     at most 23,855 um2
cells added, removed,       n/a              0                0
moved or resized
nets rerouted               n/a              46               only those of the change list
spare cells used            0 of 585         17 of 585
power on the workload, TT   140.27 mW        140.27 mW        at most 141.5 mW
setup slack at SS           +15.6 ps         +16.9 ps         at least +15.0 ps
hold slack at FF            +10.1 ps         +10.1 ps         at least +8.0 ps
new paths, setup at SS      n/a              +26.4 ps
new paths, hold at FF       n/a              +116.5 ps
==========================  ===============  ===============  ==============================

The figures are those of signoff8 and signoff9, and those of the new paths the flow's timer on the
stage's extraction. The rule report passed (0, 0, 0), and so did the scan shift of 16 chains, the
reset check and the routed equivalence with the revision-1 RTL on the changed netlist. The views
are written from the changed database, and their release compare with release 1.0 found 0
differences in the outline, the abstract pins and the reserved tracks.

Rebuilding
----------

``make release-build RELEASE=1.3 THREADS=8`` adds a work tree of 8066a51 under
``build/releases/1.3`` and runs ``make metal-release`` there, which rebuilds release 1.2 from its
commit inside that tree, applies the change and writes the views (run rebuild13). Releases 1.0 to
1.2 rebuild from their own commits as before.

Known limits
------------

- Eight pairs of SRAMs stand back to back with no gap, as in release 1.2. In the kit's macro views
  only their obstructions on M1 to M4 meet at the shared edge. The M4 supply pins stop 0.048 um
  short of it, which is less than the kit's M4 spacing of 0.072 um next to a wide shape, and no
  signal pin comes near it. The views give no abutment rule, and the DRC sees the SRAMs as black
  boxes on a sample of windows, so no check covers these edges. The macro maker's rules have to
  allow the abutment. A metal-only release cannot move the SRAMs. If the rules ask for a gap, the
  next release that changes every layer will open 0.108 um in each pair (the M4 spacing rounded up
  to two sites), or 2.16 um for a halo of the flow's size. Either gap comes out of the logic
  channels, which narrow from 25.13 um to 25.06 or 23.69 um, and fits the present outline with the
  pins and utilization unchanged (*irbis-cfr specification*, section Floorplan).
- The spares of the used groups are fewer. Whole groups now stand within 39.6 um of 95% of the
  cells and 50.6 um of every cell, against 18.0 and 24.7 um with all 45 (runs/spares.rst).
- The enable of threshold clock gate 72 is now made by a spare OR2x2 that repeats the function of
  an AND2 and an inverter, which stay on their other loads. This is a copy of existing logic, not
  part of the rule, and the equivalence covers it.
- The port paths into the threshold input registers keep their cells and wires. Their slack moves
  by about 1 ps because the register that the port budgets count from is picked again on the new
  parasitics.
- The DRC deck ran on 126 of the die's 630 windows, as in the earlier releases.
