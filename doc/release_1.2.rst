irbis-cfr release 1.2
=====================

Release 1.2 of ``irbis_cfr`` is a drop-in for release 1.1 that can be fixed in metal alone. It
carries 45 groups of spare cells over the standard-cell area and a metal revision field in the
ID register, and a scripted stage makes a metal-only change on its routed database. The ports,
pin order, outline, clocks, port budgets, latency and function are those of release 1.1, so a top
level built on 1.1 takes the new views without any change of its own. Mode ``shift`` now times a
change of ``scan_en`` against a 3 ns budget.

Release 1.2 is commit 60c9529. Run signoff8, ``make signoff SIGNOFF_ARGS=--record`` from a clean
clone of that commit with the locked limits beside it, gave SIGNOFF PASS with 28 checks passed and
every goal of the release met, and release3 passed the release bars on the same layout
(runs/signoff8.rst). Commit 65e152a, signed off as run signoff7, missed the setup target by
0.9 ps and was not released.

What changed
------------

==========================  ===============  ===============  ==============================
figure                      release 1.1      release 1.2      target of 1.2
==========================  ===============  ===============  ==============================
standard-cell area          24,197.2 um2     23,854.6 um2     at most 24,350 um2
spare cells (area)          none             585 (68.9 um2)   groups at most 40 um apart
placed cells, no spares     146,211          141,542          at most 146,211
power on the workload, TT   141.43 mW        140.27 mW        at most 141.5 mW
setup slack at SS           +23.5 ps         +15.6 ps         at least +15.0 ps
hold slack at FF            +9.6 ps          +10.1 ps         at least +8.0 ps
clock gates                 134              234
==========================  ===============  ===============  ==============================

The release 1.2 figures are those of signoff8, and the placed cells those of the flow's final
report (runs/signoff8.rst).

- Synthesis runs at high effort, which gave 3,900 fewer cells and 300 um2 less area than the
  default effort on the same RTL.
- Synthesis also gates the enabled registers inside the units that the RTL gates as a whole (the
  pulse generators, captures, tracker and pulse builder). That saved 1.6 mW and 270 um2.
- The spare cells are placed and fixed in a stage of their own before global placement, and
  kept out of scan, the clock tree and every repair (runs/spares.rst).
- The 21 DPD threshold input registers stand 30 um in from their pins. A short wire adds hold at
  the fast corner for less setup at the slow one than a hold buffer.
- Setup repair prices slack higher against area, so that it reaches its margin.
- Each stage after the clock tree reads its SDC again once its parasitics are in, so that the
  register that the port budgets count from is picked on the same wires as the timing, as
  sign-off does. Picked on bare pins, it sat 5.2 ps before the mean arrival at the fast corner,
  and hold repair on the DPD threshold inputs then bought delay that their setup lacked; that
  was the 0.9 ps by which signoff7 missed the setup target.

Spare cells
-----------

Each group holds two inverters, a buffer, a two-input NAND, NOR, AND, OR and XOR, an AOI21, an
OAI21 and two flip-flops, all LVT, with the group's own tie-low cell on every input and every
output open. A spare flip-flop's clock is tied low too. The groups stand on a 9 by 5 grid, 38.04
by 33.80 um, clear of the macro halos, the east strip and the clock's way in from the south
centre. 95% of the standard cells have a group within 18.0 um and the worst cell within 24.7 um.
The instances are named ``spare_<column>_<row>_<cell>``.

Metal revision
--------------

Bits 7:4 of ID are the metal revision, 0 in release 1.2, so ID still reads 0x43465201 and the
testbench passes unchanged. Each bit is read from its own pair of tie cells
(``u_regs.gen_revision[N].u_high`` and ``u_low``), which stand side by side beside the register
file. The read logic takes the low cell's net, ``u_regs.revision_low[N]``, and a metal-only fix
moves that connection to the high cell's net.

Metal-only ECO
--------------

``make metal-eco ECO_FROM=<flow folder of the release> ECO_CASE=<case folder>`` applies the change
list of a case under ``eco/`` (instance, pin, net now, new net) to the release's final database. It stops
if any cell is added, removed, moved or resized, or if any other net changes its pins. It then
removes the wires of the touched nets, routes them again incrementally, and finishes the GDS in
``build/metal_eco/``. ``make metal-eco-signoff`` runs the sign-off groups that a metal change can
break with signoff/irbis_cfr_metal_eco.toml, whose frozen check keeps the base layers, pins, pin
order and outline of the release. The RTL at the new revision is made from the case's patch, and
it is synthesized for the equivalence. runs/metal_eco.rst records the change to revision 1 on
this release, once through the tie cells (``eco/metal_rev1/``) and once through a spare inverter
(``eco/metal_rev1_spare/``). The bench does not run on those copies, because it reads ID.

Views
-----

``make views`` writes the same views as for release 1.1, with the shift models now written from
mode ``shift`` as it stands, and compares the abstract and pin table with those of release 1.0. The
integration guide (*irbis-cfr integration*) gives the ``scan_en`` budget, the spares and the
revision field.

Rebuilding
----------

``make release-build RELEASE=1.2 THREADS=8`` rebuilds this release in a work tree under
``build/releases/1.2``, as for releases 1.0 and 1.1. Run rebuild12 gave the final DEF of signoff8
byte for byte in 425 s.

Known limits
------------

- Release 1.1's target of at most 144,000 placed cells is now met (141,542 without the spares),
  so its pending row is gone, and signoff/pending is empty.
- The setup margin over the target is 0.6 ps, on the DPD threshold inputs, whose window lies
  between +15.6 ps of setup at SS and +11.1 ps of hold at FF.
- The metal-only ECO was signed off on the revision field through the tie cells (metaleco3).
  The same change through a spare inverter (metaleco4) passed the logic and timing groups only.
  In both, the router also rewired one clock leaf net that the change did not touch.
- The DRC deck ran on 126 of the die's 630 windows, as in the earlier releases.
