Release 1.3: zero threshold updates in metal
============================================

Release 1.3 ignores a DPD threshold update whose value is 0. The change is made in metal alone
on release 1.2's routed database, rebuilt from commit 60c9529 by ``make release-build
RELEASE=1.2``, through the change list ``eco/zero_threshold/changes.txt`` and ``make metal-eco``.
In release 1.2 the registered valid bit of the DPD update (``u_output.thr_valid``, QN on net
``_031834_``) is buffered west by ``rebuffer11636`` and ``rebuffer9662`` to the threshold decode at
about (170, 37) um, whose outputs drive the enables of the sixteen threshold clock gates
(``clockgate$_59`` to ``clockgate$_74``) and the data selects of the threshold registers. The
change puts the write strobe ``valid & (value != 0)`` in place of valid at the input of
``rebuffer9662``, so that both the enables and the selects take it, and the threshold input
registers and their D paths stay as they are.

The change
----------

=========================  ==========================================================================
step                       spare cells
=========================  ==========================================================================
nonzero flag, 4 bits each  spare_8_2, spare_8_1, spare_7_2, spare_6_2: AOI21 and OAI21 with their third
                           input on the tie cell act as NAND gates on the registers' QN outputs, and
                           the OR2x2 joins them
nonzero flag, 8 bits each  spare_7_1 and spare_6_1: OR2x2
write strobe               spare_6_1: INVx1 on the buffered valid (net11368) and OAI21 of both halves and
                           valid, which drives ``rebuffer9662/A``
clock gate 72              spare_4_0: OR2x2 of the decode output ``_048176_`` and ``net5406`` drives the B pin
                           of ``_231597_``, the same function as the AND2 and inverter before it
metal revision 1           ``_207952_/A2`` moves to the high tie cell's net ``_064971_``
=========================  ==========================================================================

Seventeen spare cells in seven groups are used, and 38 groups stay whole (runs/spares.rst).
No cell is added, removed, moved or resized. The stage report of the change on release 1.2,
as rebuilt in the working tree (``make metal-eco THREADS=4``)::

    touched    46 nets
    rerouted   46 nets
    others     0 nets rerouted outside the change list, 154533 held (fixed)
    layers     13 changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    cells      793308, none added, removed, moved or resized
    unrouted   0
    low trunks 0
    markers    0 on signal nets, 0 between supplies and blockages
    time       31.6 s, of which detailed route 6.0 s

The long wires of the flags and of the strobe take the router up to M7, so every metal layer from
M1 to M7 and its cuts need new masks, and M8, M9 and V7, V8 do not. The finish and the rule report
(0, 0, 0) took about two minutes more.

Choosing the groups
-------------------

The valid path of release 1.2 had +132.7 ps at SS, and the sixteen bits of the value arrive at
their QN outputs at about 415 ps, 35 ps after valid, because each drives a long wire west. A 16-bit
zero detect in single-drive spares takes at least four levels, so every structure that put the
detect ahead of valid's long buffered wire, or spread it over distant groups, missed setup. The
groups were chosen from the routed and extracted timing of each attempt, at SS with the flow's
timer (worst setup from the threshold input registers):

======  ========================================================================  ==========
run     structure                                                                 setup ps
======  ========================================================================  ==========
zero1   NAND and NOR per four bits in 8_2, 8_1, 7_2, 7_1, gate at the valid            -70.8
        register's output
zero2   the same flags, OAI21 in 6_1 at the decode's driver                            -61.1
zero3   AND2x2 halves for the long wires, AOI21 and inverter in 6_1                    -31.6
zero4   zero3 with the sixteen clock gates moved to later clock leaves                 -0.8,
                                                                                       hold -18.4
zero5   OR flags on the AOI21 and OAI21 of 8_2, 8_1, 7_2, 6_2, OR2x2 halves in         +26.5
        7_1 and 6_1, valid joined last in 6_1, clock gate 72's enable by 4_0
======  ========================================================================  ==========

Sign-off's slack check on zero3 (run dev13) read -35.8 ps at SS on seven clock gate enables, so
that structure was dropped. zero4 gained its setup from the clock, but the later gated clocks took
hold into the threshold registers at FF to -18.4 ps from the access data registers, so it was
rejected. Fourteen other structures were built and timed between zero3 and zero5 (valid merged
into each quarter, valid spread through the existing buffer, other bit assignments); the best of
them reached +3.5 ps, limited by clock gate 72, whose decode has the longest path, while every
other gate had at least +26.4 ps. zero5 shortens that one enable with a spare OR2x2 in group 4_0,
10 um from the gate. Its AOI21 or NAND2 in the same place gave +12.3 and +9.2 ps.

The AOI21 and OAI21 cells switch about twice as fast as the NAND2x1 here, so they take the bits,
and the latest bits go to their faster inputs. The OR2x2 cells drive the 35 to 75 um wires west.
Valid joins only at the last gate, in group 6_1, 21 um from ``rebuffer9662``: joining it earlier
needs an inverted copy at every flag, which loaded valid's register output or added a level.

New paths
---------

Paths through the new gates, with the flow's timer on the stage's extraction:

======================================  ==========  ==========  ===========================================
path                                    SS setup    FF hold     ends
======================================  ==========  ==========  ===========================================
through the write strobe, worst         +26.4       +116.5      clockgate$_71/ENA (setup), threshold[0] (hold)
through the write strobe to thresholds  +32.7       +116.5      u_regs.threshold[33], u_regs.threshold[0]
through clock gate 72's new OR2x2       +47.0       +131.4      clockgate$_72/ENA
======================================  ==========  ==========  ===========================================

The worst setup path at SS: ``thr_value[12]`` QN 112.4 ps, spare_8_1_oai21 31.2, spare_8_1_or2
38.9, spare_7_1_or2 44.0, spare_6_1_oai21 33.0, rebuffer9662 30.7, then the decode as before.
``rebuffer9662`` switches at 592.7 ps against 463.0 in release 1.2. Sign-off's slack check on
this layout (run dev14, ``signoff run --only slack``) passed all 36 items, with setup +16.9 ps at
SS, still on the DPD threshold input ``dpd_thr_value[1]``, and hold +10.1 ps at FF. No path
through the new gates is among its 15 worst.

Port paths into the threshold input registers
---------------------------------------------

The cells and wires of the port paths into ``u_output.thr_valid``, ``thr_select`` and ``thr_value``
are not touched, and their delays are within 0.04 ps of release 1.2's. Their slack still moves a
little, because the constraints count the port budgets from the register nearest the mean clock
arrival, which the new parasitics shift by 0.3 ps. With the flow's timer the 21 paths moved by
-0.5 to +0.8 ps in setup at SS and by -0.6 to 0 ps in hold at FF, where the worst is
``thr_value[9]`` at +11.3 ps (+11.7 in release 1.2). Sign-off read the worst setup on these
inputs as +16.9 ps against +15.6 ps in release 1.2 (run signoff8).

Checks of the changed layout
----------------------------

In the working tree, before the whole run: the routed equivalence with the revision-1 RTL passed
both jobs (registers paired by name with the new synthesis, and registers free against the RTL);
the netlist copy keeps the 17 used spares and the four tie cells that feed them and drops the 564
other spares. Two faulty copies of the changed netlist ended in a difference of the paired job:
``make equiv-final-bad LAYOUT_DIR=build/metal_eco`` (one AND2 made OR2) and a copy with the D
inputs of ``u_input.carry_strobe[6]`` and ``[3]`` swapped, the reorder fault of
tests/cases/scan_reorder_fault/, made by hand in a scratch folder from the job's inputs
(NOT-EQUIVALENT, exit 1, in 4.4 s). The scan shift passed on 16 chains and the reset check passed on the changed
netlist. The views passed the release compare with release 1.0's reference (0 differences in the
outline, abstract pins and reserved tracks). Sign-off's logic group (dev14) passed size,
structure, equiv, crossings, frozen (cells added, removed, resized and moved 0, nets rerouted 46)
and rtl.
