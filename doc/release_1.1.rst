irbis-cfr release 1.1
=====================

Release 1.1 of ``irbis_cfr`` is a drop-in for release 1.0 with fewer cells and less power. The
ports, pin order, outline, clocks, port budgets, latency and function are those of release 1.0,
so a top level built on 1.0 takes the new views without any change of its own. The RTL is the
frozen RTL of 8b2b4b3, as in 1.0. Release 1.1 is commit a5ad7ab. Its design, scripts and checks
are those of commit 054ce60, and the commits from there to a5ad7ab add the placed cell figure to
the flow gate, name the equivalence command in the tools include, and add records and documents.
Two runs sign it off on the same layout:

=========  ======================================================  ==================================
run        command                                                 verdict
=========  ======================================================  ==================================
signoff6   ``make signoff SIGNOFF_ARGS=--record`` from a clean      SIGNOFF PASS, 28 checks passed
           clone of edfd0ad, with the locked limits beside it
release2   ``signoff run signoff/irbis_cfr.toml --release`` at      SIGNOFF PASS, 29 checks passed,
           054ce60 on the layout of signoff6                        nothing open
=========  ======================================================  ==================================

What changed
------------

==========================  ===============  ===============  ==============================
figure                      release 1.0      release 1.1      target of 1.1
==========================  ===============  ===============  ==============================
standard-cell area          25,217.9 um2     24,197.2 um2     at most 24,200 um2
placed cells                159,955          146,211          at most 144,000 (open)
power on the workload, TT   145.92 mW        141.43 mW        at most 141.5 mW
setup slack at SS           +15.6 ps         +23.5 ps         at least +15.0 ps
hold slack at FF            +8.2 ps          +9.6 ps          at least +8.0 ps
clock skew on clk           28.6 ps          46.7 ps          at most 60 ps
SLVT share                  11.3%            15.6%            at most 25%
==========================  ===============  ===============  ==============================

The changes behind these figures, all in the layout flow and the synthesis script:

- The scan chains are regrouped after the clock tree so that they walk the tree leaf by leaf.
  Links between clock leaves fall from about 19,400 to 1,241, and the hold buffers of the layout
  from 14,313 to 3,774. Each chain stays in its clock domain, the 15 chains on ``clk`` hold 2,146
  or 2,147 flops and the chain on ``ring_clk`` 539, and none ends on a synchronizer's first stage.
  The chain order therefore differs from 1.0's (``scan_chains.txt`` among the views).
- Synthesis puts clock gates on the enabled registers of the units that the RTL leaves ungated:
  109 gates over 2,464 register bits, with their test enables on ``scan_en``.
- The 21 DPD threshold input registers stand beside their pins, which widened the window between
  the input budget's setup and hold.
- The ECO stage repairs setup to +14 ps and hold to +11 ps on the flow's own extraction, and routes
  again any clock trunk that the router took below M5.

The placed cell target is not met. The inverters behind the scan flip-flop's QN output could be
folded only by storing complements, which the sign-off RTL check cannot pair, or by changing the
RTL, which traded the inverters for hold buffers and broke the area target. signoff/pending lists
it, and runs/signoff6.rst and runs/synthesis.rst give the figures.

Views
-----

``make views`` writes the views of release 1.0, named as before, and adds a Liberty timing model
of mode ``shift`` at each corner (``lib/irbis_cfr_shift_*.lib``), so that the top level can time
its scan ports. It then compares the abstract's outline, pins and open reserved tracks and the
pin table with those of release 1.0 (tests/cases/views_1.0/), and fails on any difference. On
the layout of signoff6 they are equal. The timing figures at the ports moved by a few ps, and the
integration guide (*irbis-cfr integration*) gives them for this release.

Rebuilding
----------

The repository holds no release tags, so this release is known by its commit, a5ad7ab, and
release 1.0 by 5fea107. ``make release-build RELEASE=1.1 THREADS=4`` adds a detached work tree
of a5ad7ab at ``build/releases/1.1`` and runs ``make back-end views`` in it, with the tree's own
build folder. From a clean clone it gave the layout of signoff6 in 9 minutes on 4 threads, with
the same placed cells, standard-cell area and final slack, and its views passed the release
compare (runs/rebuild.rst).
``make release-build RELEASE=1.0`` rebuilds release 1.0 in the same way. For a whole sign-off,
check out the commit in a clean clone with the locked limits beside it and run ``make signoff``.

Known limits
------------

- 146,211 placed cells against the target of 144,000, as above.
- The clock skew on ``clk`` rose from 28.6 to 46.7 ps with the gated branches, within the limit
  of 60 ps.
- Four of the sign-off mutants survive the testbench, as in 1.0, and the unit benches catch them.
- The SRAMs have a typical timing view only, their power is the figure of each view, and they are
  black boxes in the DRC and LVS.
- The routed equivalence check holds ``scan_en`` at 0, so the chains are checked by the scan
  shift simulation. On a netlist with a D input moved by a faulty reorder, the check ended without
  an answer (exit 2), which counts as a failure, and the reorder's own pin check stopped it first.
- The shift models were compared with the block at the scan ports only.
