Metal-only ECO to revision 1
============================

metaleco5 to metaleco7: only the nets of the change list
--------------------------------------------------------

In metaleco3 and metaleco4 the router also rewired the clock leaf net ``clknet_leaf_46_clk``,
which no change named. The cause is the detailed router's clean-up of metal patches, which runs
over wires already in place whenever it has any net to route. On release 1.2 it adds one M5
patch of 24 x 13 nm at the end of a segment of that net, just above its V5 cut, about 30 um from
the change: the net's length goes from 56.69 to 56.70 um and its segments from 84 to 85. Scratch
runs on the release's database, compared net by net in the DEF, showed:

=====================================================================  ==========================================
run                                                                    clknet_leaf_46_clk
=====================================================================  ==========================================
no change, incremental global route and detailed route                 whole DEF equal to the release's
a far net's wire taken off and routed again, with or without the        patch added, the only other net changed
incremental global route
the real change with the trunks not held, or the antenna repair or      patch added
the exact solver left out
the clock net's non-default rule taken off                             patch added
the clock net's wire type set to FIXED, or the net made special        no patch
=====================================================================  ==========================================

The release has no router marker there (the design rule check finds none), so the patch is not a
repair of an earlier fault. Since then the stage sets every net outside the change list to wire
type FIXED for the detailed route and restores its type after it (``ECO_HOLD=fixed``, the
default). It compares the exact shapes of every signal and clock net before and after, layer,
rectangles and vias, fails when a net outside the change list differs, and lists the metal and
cut layers whose shapes changed, which are the masks that the change needs. Making the held nets
special (``ECO_HOLD=special``) also holds them, but the router then takes the new wire up to M4.

=========  ====================  ==========  ===========================  ==========================
run        case                  hold        nets changed outside list    layers changed
=========  ====================  ==========  ===========================  ==========================
metaleco5  eco/metal_rev1        fixed       0 (154,560 held)             M1 V1 M2 V2 M3
metaleco6  eco/metal_rev1_spare  fixed       0 (154,561 held)             M1 V1 M2 V2 M3
metaleco7  eco/metal_rev1        none        1, the stage fails           M1 V1 M2 V2 M3 M5
=========  ====================  ==========  ===========================  ==========================

Each took under 30 s in the stage and 82 to 88 s with the finish, on 4 threads, and gave 0 router
markers, no unrouted net and a passing rule report. For metal_rev1 the final DEF differs from
the release's in the two touched nets only. metaleco7 shows the check failing on the unheld
route::

    others     1 nets rerouted outside the change list, 0 held (none)
      clknet_leaf_46_clk: 56.69 um on M2,M3,M4,M5,M6,M7, now 56.70 um on M2,M3,M4,M5,M6,M7
    Error: metal_eco.tcl, 273 the router changed the wires of 1 nets outside the change list (clknet_leaf_46_clk)

A scratch copy with one net's wire moved by 1 nm, at the same length and segment count, failed
the shape comparison too. The sign-off groups were not run on these three copies.

metaleco3: release 1.2 at 60c9529
---------------------------------

Release 1.2 moved to commit 60c9529, whose flow picks the port budgets' reference register on
the stage's parasitics (runs/signoff8.rst). Its layout differs from that of 65e152a after the
clock tree, so the ECO and its sign-off ran again on it. ``make release-build RELEASE=1.2
THREADS=8`` rebuilt the release in 425 s, with the same ``6_final.def`` (sha256 efed1859...) as
signoff8 built from a clean clone. The commands were::

    make metal-eco THREADS=8
    make metal-eco-synth THREADS=4
    make metal-eco-signoff THREADS=4 ECO_SIGNOFF_JOBS=3

with ``ECO_FROM`` at its default, ``build/releases/1.2/build/flow/irbis_cfr``. The synthesis names
of the ID read gate and of the high tie cell's net are those of 65e152a, so the change list of
``eco/metal_rev1/`` applied unchanged. The stage report::

    start      build/releases/1.2/build/flow/irbis_cfr/6_final.odb
    changes    eco/metal_rev1/changes.txt
      _207952_ A2 u_regs.revision_low[0] _064971_
    touched    2 nets: _064971_ u_regs.revision_low[0]
    rerouted   3 nets: _064971_ u_regs.revision_low[0] clknet_leaf_46_clk
    cells      793308, none added, removed, moved or resized
    unrouted   0
    low trunks 0
    markers    0 on signal nets, 0 between supplies and blockages
    time       19.6 s, of which detailed route 3.6 s

The router also rewired one net that the change did not touch, the clock leaf net
``clknet_leaf_46_clk``, whose pins stayed as they were. The finish placed 0 filler instances, and
the rule report passed (0, 0, 0). The revision-1 RTL synthesized to 128,196 cells. The groups ran
one after the other, each with ``-j 3`` in its own folder under ``build/metal_eco/signoff/``,
in 127 minutes, while the sign-off runs signoff8 and release3 and metaleco4 shared the machine:

======  ===========  ======  ==================================================================================
group   check        result  excerpt
======  ===========  ======  ==================================================================================
logic   size         PASS    2 of 2 items
logic   structure    PASS    6 of 6 items
logic   crossings    PASS    11 of 11 items
logic   equiv        PASS    32749 of 32749 registers' next states equal to the revision-1 synthesis
logic   frozen       PASS    base_layers, pins, pin_order, outline: 0 changes each
logic   rtl          PASS    30344 of 32749 registers proved, 0 differences in 64 random runs
timing  parasitics   PASS    3 of 3 items
timing  electrical   PASS    13 of 13 items
timing  slack        PASS    36 of 36 items, setup +15.6 ps at SS, hold +10.1 ps at FF
timing  corners      PASS    11 of 11 items
timing  exceptions   PASS    3 of 3 items
timing  constrained  PASS    19 of 19 items
timing  sdc          PASS    21 of 21 items
timing  clocks       PASS    16 of 16 items, clock skew 41.4 ps, port registers within 20.8 ps of the mean at SS
layout  placement    PASS    4 of 4 items
layout  grid         PASS    7 of 7 items
layout  macros       PASS    15 of 15 items
layout  power        PASS    140.3 mW on the workload at TT
layout  routing      PASS    0 of 154562 signal nets open, 0 violations, 0 shorts
layout  ir           PASS    0.71% VDD, 0.80% VSS
layout  antenna      N/A     the kit has no antenna rules
decks   lvs          PASS    7 of 7 items, 0 shorts, 0 of 154564 nets open
decks   drc          PASS    3 of 3 items, 258 rules on 126 of 630 windows; 75,396 stock-rule markers not judged
======  ===========  ======  ==================================================================================

The frozen figures were cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 3. As for metaleco2, the bench, gatesim, coverage and mutants were not run on this
copy, because the locked bench reads ID and expects revision 0, nor the project group (lock,
goals, faults, record). The copy is not released.

metaleco4: revision 1 through a spare cell
------------------------------------------

The same revision, made through a spare cell instead of the high tie cell, runs the stage's
spare path on release 1.2. ``eco/metal_rev1_spare/changes.txt`` moves pin ``A2`` of the read gate
``_207952_`` onto a new net ``spare_revision_0``, which the output of ``spare_4_1_inv0`` drives.
That inverter's input stays on its group's tie-low cell, so the new net is high. The inverter
stands 3.5 um from the read gate. The case takes the RTL patch of ``eco/metal_rev1/`` through a
link. It ran in a second clone, made when the case was committed, with the files of d132bc4
but for runs/signoff.csv, and with its own build folder, so as not to overwrite
metaleco3, and with ``ECO_FROM`` set to the release build of metaleco3 (``RELEASE`` below stands
for that folder, ``build/releases/1.2/build/flow/irbis_cfr`` of the first clone)::

    make metal-eco THREADS=4 ECO_FROM=RELEASE ECO_CASE=eco/metal_rev1_spare
    make metal-eco-synth THREADS=4 ECO_CASE=eco/metal_rev1_spare
    make metal-eco-signoff THREADS=4 ECO_FROM=RELEASE ECO_CASE=eco/metal_rev1_spare \
      ECO_SIGNOFF_GROUPS="logic timing" ECO_SIGNOFF_JOBS=2

The stage report::

    changes    eco/metal_rev1_spare/changes.txt
      _207952_ A2 u_regs.revision_low[0] spare_revision_0
      spare_4_1_inv0 Y - spare_revision_0
    touched    2 nets: spare_revision_0 u_regs.revision_low[0]
    rerouted   3 nets: u_regs.revision_low[0] clknet_leaf_46_clk spare_revision_0
    cells      793308, none added, removed, moved or resized
    unrouted   0
    low trunks 0
    markers    0 on signal nets, 0 between supplies and blockages
    time       24.2 s, of which detailed route 4.8 s

The routed netlist differs from the release's in the new wire, the read gate's pin and the
inverter's output. The rule report passed (0, 0, 0). Every check of the logic group passed as in
metaleco3 (equiv 32749 of 32749 registers' next states equal to the revision-1 synthesis, rtl
30344 of 32749 proved and 0 differences in 64 random runs, frozen 0 changes with cells_added,
removed, resized and moved 0 and nets_rerouted 3), and so did every check of the timing group
(setup +15.6 ps, hold +10.1 ps, clock skew 41.4 ps, port registers within 20.8 ps of the mean at SS). The layout
and decks groups were not run on this copy, and the spare inverter's power is not in any power
figure. The copy is not released.

metaleco2: release 1.2
-----------------------

The stage ran on the final database of release 1.2 (commit 65e152a). ``make release-build
RELEASE=1.2`` rebuilt that database in 285 s on 4 threads, and its ``6_final.def`` has the same
sha256 as the one that the sign-off run signoff7 built from a clean clone and as that of the
working build the ECO started from (``ECO_FROM=build/flow/irbis_cfr``). The change list moves
pin ``A2`` of the ID read gate ``_207952_`` (``AO332x1``) from ``u_regs.revision_low[0]`` to
``_064971_``, the net of ``u_regs.gen_revision[0].u_high``, which stands beside the low cell
0.29 um from the gate. ID then reads ``0x43465211``. The stage report::

    changes    eco/metal_rev1/changes.txt
      _207952_ A2 u_regs.revision_low[0] _064971_
    touched    2 nets: _064971_ u_regs.revision_low[0]
    rerouted   2 nets: _064971_ u_regs.revision_low[0]
    cells      793707, none added, removed, moved or resized
    unrouted   0
    low trunks 0
    markers    0 on signal nets, 0 between supplies and blockages
    time       15.8 s, of which detailed route 3.4 s

The rule report passed (trunk wire below M5 0, padding violations 0, shapes on reserved tracks
0), and the routed netlists differ in the one pin. The revision-1 RTL synthesized to 128,200
cells for the equivalence. The sign-off groups ran with signoff/irbis_cfr_metal_eco.toml,
``-D start=build/flow/irbis_cfr`` and ``-j 2``, each in its own folder, logic and timing one after
the other and layout and decks beside them:

======  ===========  ======  ==================================================================================
group   check        result  excerpt
======  ===========  ======  ==================================================================================
logic   size         PASS    2 of 2 items
logic   structure    PASS    6 of 6 items
logic   crossings    PASS    11 of 11 items
logic   equiv        PASS    32749 of 32749 registers' next states equal to the revision-1 synthesis
logic   frozen       PASS    base_layers, pins, pin_order, outline: 0 changes each
logic   rtl          PASS    30342 of 32749 registers proved, 0 differences in 64 random runs
timing  parasitics   PASS    3 of 3 items
timing  electrical   PASS    13 of 13 items
timing  slack        PASS    36 of 36 items, setup +14.1 ps at SS, hold +9.2 ps at FF
timing  corners      PASS    11 of 11 items
timing  exceptions   PASS    3 of 3 items
timing  constrained  PASS    19 of 19 items
timing  sdc          PASS    21 of 21 items
timing  clocks       PASS    16 of 16 items, port registers within 20.0 ps of the mean at SS
layout  placement    PASS    4 of 4 items
layout  grid         PASS    7 of 7 items
layout  macros       PASS    15 of 15 items
layout  power        PASS    140.05 mW on the workload at TT
layout  routing      PASS    6 of 6 items
layout  ir           PASS    2 of 2 items
layout  antenna      N/A     the kit has no antenna rules
decks   lvs          PASS    7 of 7 items
decks   drc          PASS    3 of 3 items, 258 rules on 126 of 630 windows; 73,256 stock-rule markers not judged
======  ===========  ======  ==================================================================================

The frozen figures were cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 2. The locked testbench reads ID and expects revision 0, so the bench, gatesim,
coverage and mutants were not run on this copy, nor the project group (lock, goals, faults,
record). The function of revision 1 rests on the equivalence with the patched RTL's synthesis
and on the RTL check. No spare cell was used in this change. The copy is not released.

metaleco1: development run
--------------------------

Bits 7:4 of the ID register come from four pairs of tie cells in the register file. In the
routed netlist the low cell of each bit, ``u_regs.gen_revision[N].u_low``, drives
``u_regs.revision_low[N]`` into the ID read logic, and the high cell ``u_regs.gen_revision[N].u_high``
drives nothing. Metal revision 1 (ID ``0x43465211``) moves the one load of
``u_regs.revision_low[0]``, pin ``B2`` of the read multiplexer ``_200252_`` (``AO222x2``), onto
the net of the high cell of bit 0. No cell is added, removed, moved or resized.

This run started from the routed database of main at fb767fc, built with ``make back-end
THREADS=8``, and not from release 1.2, whose database does not exist yet. The stage and the
configuration were those of 7ea7fd9 and 5f23c81.

Stage
~~~~~

``flow/metal_eco.mk`` and ``flow/metal_eco.tcl`` start from ``6_final.odb`` of the folder that
``ECO_FROM`` names. The final database already holds the fill, so that every base layer comes out
as it went in, and ``flow/finish.tcl`` then runs unchanged on the result (it placed 0 filler
instances). Starting from ``6_1_eco.odb`` would have placed the fill again.

The change list ``eco/metal_rev1/changes.txt`` gives, on each line, an instance, a pin, the net
that the pin is on in the start database and the net to put it on, with ``-`` for none. A new net
name is created, so a spare cell's inputs can be moved off its tie net and its output put on a
new net. The stage stops when a name is missing or the pin is not on the stated net, and when any
net other than those of the list changed its pins. It lifts a ``dont_touch`` mark for the change
(the database refuses to disconnect a pin of such a cell with ``ODB-0370``) and sets it again.
It takes the wires off every touched net inside ``global_route -start_incremental`` and
``-end_incremental``, runs ``detailed_route``, and then stops if a cell was added, removed, moved,
flipped or resized, if a touched net with two pins or more has no wire, if a clock trunk has wire
below M5, or if the router's checker finds a marker on a signal net.

The commands were::

    make back-end THREADS=8
    make metal-eco THREADS=8 ECO_FROM=build/flow/irbis_cfr
    make metal-eco-synth THREADS=8
    make metal-eco-signoff ECO_FROM=build/flow/irbis_cfr THREADS=8

``make metal-eco-synth`` copies the RTL to ``build/metal_eco/rtl``, applies
``eco/metal_rev1/cfr_pkg.patch`` (``METAL_REVISION = 4'd1``), writes ``build/metal_eco/design.json``
with the copy's file list, and runs the synthesis script on it into ``build/metal_eco/synth``
(132,752 cells, 29 s).

The stage report (``build/metal_eco/reports/6_1_metal_eco.rpt``)::

    changes    eco/metal_rev1/changes.txt
      _200252_ B2 u_regs.revision_low[0] _035665_
    touched    2 nets: _035665_ u_regs.revision_low[0]
    rerouted   2 nets: _035665_ u_regs.revision_low[0]
    cells      782763, none added, removed, moved or resized
    unrouted   0
    low trunks 0
    markers    0 on signal nets, 0 between supplies and blockages
    time       21.5 s, of which detailed route 3.9 s

The finish stage took about 28 s, and ``make metal-eco`` with the rule report 68 s in all. The
routed netlists differ in one line, ``.B2(\u_regs.revision_low[0] )`` to ``.B2(_035665_)``. The
router changed the wires of the two touched nets and no others.

The high tie cell of bit 0 stands at (161.9, 168.8) um, by the north edge, and the multiplexer at
(215.6, 63.7) um beside the low tie cell, because the placer had no load to pull the high cell
closer. The new net ``_035665_`` therefore has 160.9 um of wire, where ``u_regs.revision_low[0]``
had 0.7 um. It carries a constant and passed every timing and routing check, but a release that
placed each bit's two tie cells together would keep such changes short.

Results
~~~~~~~

=========================================  ==========================  ==========================
figure                                     start (fb767fc)             metaleco1 
=========================================  ==========================  ==========================
ID register                                ``0x43465201``              ``0x43465211``
placed cells, without fill                 147,169                     147,169
cell area                                  24,340.8 um2                24,340.8 um2
setup WNS / hold WNS, flow extraction      +14.3 / +3.0 ps             +14.3 / +3.0 ps
router markers                             0                           0
trunk wire below M5, padding, reserved     0, 0, 0                     0, 0, 0
=========================================  ==========================  ==========================

The frozen check compared the ECO's DEF with the start's ``6_final.def``:

==============  =====
figure          value
==============  =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   2
==============  =====

Sign-off
~~~~~~~~

``signoff/irbis_cfr_metal_eco.toml`` carries the name ``irbis_cfr``, because the project rules
tie the locked limits file to the configuration's name, and includes
``signoff/irbis_cfr.limits.toml``. ``signoff validate`` accepted it. Its frozen start is
``$start/6_final.def``, and ``make metal-eco-signoff`` passes ``ECO_FROM`` as ``-D start``. Each
group ran with ``-j 2`` and its own ``--out`` under ``build/metal_eco/signoff/``, one after the
other, in 135 minutes in all.

======  ===========  ======  =====================================================================
group   check        result  excerpt
======  ===========  ======  =====================================================================
logic   size         PASS    2 of 2 items
logic   structure    PASS    6 of 6 items
logic   crossings    PASS    7 of 7 items
logic   equiv        PASS    32749 of 32749 registers' next states proved equal to the synthesised netlist
logic   frozen       PASS    base_layers, pins, pin_order, outline: 0 changes
logic   rtl          PASS    30370 of 32749 registers proved, the rest 0 differences in 64 random runs of 20000 cycles
timing  parasitics   PASS    3 of 3 items
timing  electrical   PASS    13 of 13 items
timing  slack        PASS    36 of 36 items, setup +12.8 ps at SS, hold +3.3 ps at FF
timing  corners      PASS    11 of 11 items
timing  exceptions   PASS    3 of 3 items
timing  constrained  PASS    19 of 19 items
timing  sdc          PASS    21 of 21 items
timing  clocks       FAIL    port_skew/func/SS/clk: 0.042282 ns (at most 0.033908)
layout  placement    PASS    4 of 4 items
layout  grid         PASS    7 of 7 items
layout  macros       PASS    15 of 15 items
layout  power        PASS    141.8 mW
layout  routing      PASS    0 of 160415 signal nets open, 0 violations, 0 shorts
layout  ir           PASS    0.71% VDD, 0.84% VSS
layout  antenna      N/A     the kit has no antenna rules
decks   lvs          PASS    7 of 7 items
decks   drc          PASS    3 of 3 items, 126 of 630 windows
======  ===========  ======  =====================================================================

The one failure is not the ECO's. The full line reads::

    fail port_skew/func/SS/clk: 0.042282 ns (at most 0.033908),
      u_lane0_stage1.gen_generator[1].u_generator.error[0][31]$_DFFE_PP_/CLK at 0.3143, mean 0.272;
      1 of 174 port registers over

``signoff run signoff/irbis_cfr.toml --only clocks -j 2`` on the start layout fails the same item
with 0.042283 ns, and the ECO changed no clock wire. It belongs to the layout that main now
builds and must be judged again on release 1.2.

To see that the configuration tells the revisions apart, the equivalence ran once on a copy of it
whose ``[files]`` named the unchanged start layout. It failed on bit 4 of the read data alone::

    fail registers: 1 of 32749 registers' next states differ from the synthesised netlist: u_regs.response_data[4]

Checks of the stage
~~~~~~~~~~~~~~~~~~~

Each check of the stage was seen to fail on a bad input, in a copy of the stage run outside the
build folder:

=============================================================  ==================================================================
bad input                                                      message
=============================================================  ==================================================================
the list names ``u_regs.revision_low[1]`` as the net now       ``_200252_/B2 is on u_regs.revision_low[0] ..., not on u_regs.revision_low[1]``
the script also takes pin ``A`` of ``_200253_`` off its net    ``the changed nets (_035665_ _092491_ u_regs.revision_low[0]) are not those of the change list``
the script moves ``_200253_`` to (0, 0)                        ``the ECO changed 1 cells, which a metal-only change must not``
=============================================================  ==================================================================

A trial list in the manner of a spare cell moved input ``B2`` of ``_198874_`` off its tie net onto
a signal net, took its output off its net, put it on a new net ``eco_test_out`` and moved one load
onto that net, with ``dont_touch`` set on the cell and the tie net. The stage created the net,
touched 4 nets and routed them clean, and the marks were set again. The router also changed the
wires of 4 nets that the list did not touch (``net8945`` and three clock leaf nets), which shows
that it may move neighbours. The trunk check found no trunk below M5 there.

Not run
~~~~~~~

- The locked testbench reads the ID register and expects revision 0, so the bench, gatesim,
  coverage and mutants were not run on this copy. The function of revision 1 rests on the
  equivalence with the patched RTL's synthesis and the RTL check.
- The project group (lock, goals, faults, record) was not run, so the configuration's goals of no
  added, removed, moved or resized cells were read off the frozen figures, not judged.
- The DRC deck ran on its sampled 126 of 630 windows. The router's checker and the sign-off
  routing check covered the whole die.
- The run started from main at fb767fc. The demonstration on release 1.2 is still to be run with
  ``ECO_FROM`` at that release's flow folder. The change list names ``_200252_`` and ``_035665_``,
  which synthesis named, and the stage stops if the release names them otherwise. Spare cells
  were not yet in the layout, so the spare path was tried on an ordinary cell only.
