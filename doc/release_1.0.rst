irbis-cfr release 1.0
=====================

Release 1.0 is the first hand-off of ``irbis_cfr``, the eight-antenna crest factor reduction
block, as one flat hard block on ASAP7 at 1474.56 MHz with GENERATORS = 2 and 21 SRAMs. It is
commit 5fea107. Its design, scripts and checks are those of commit a966926, and the commits from
there to 5fea107 add records and documents only. Two runs sign it off on the same layout (route5):

=========  ======================================================  ==================================
run        command                                                 verdict
=========  ======================================================  ==================================
signoff5   ``make signoff SIGNOFF_ARGS=--record`` from a clean      SIGNOFF PASS, 28 checks passed
           clone of 9c6fcae, with the locked limits beside it
release1   ``signoff run signoff/irbis_cfr.toml --release`` at      SIGNOFF PASS, 29 checks passed,
           a966926 on the layout of signoff5                        nothing open
=========  ======================================================  ==================================

Contents
--------

==================  =========================================================================
part                content
==================  =========================================================================
specification       doc/plan.rst, doc/interface.rst and the review table doc/design_review.rst
RTL                 rtl/, frozen at 8b2b4b3 and unchanged since
verification        the reference model and vectors, the self-checking testbench, the unit
                    benches of the capture and the ring FIFOs, the scan shift simulation and
                    the four-state reset check
implementation      constraints for modes ``func`` and ``shift``, the committed pin order and
                    the scripts from synthesis to GDS, with the ECO stage
sign-off            signoff/, with the locked limits and an empty pending list
records             runs/, with the run table, the sign-off records and the layout picture
==================  =========================================================================

Views
-----

``make views`` writes the hand-off views from the routed database to ``build/views/``, and
``make signoff`` writes them too. None is committed, because each is rebuilt exactly from the
repository. They are the merged GDS, the LEF abstract with the reserved M6 and M7 tracks open, a
Liberty timing model at the slow, typical and fast corners, the routed netlist with and without
physical-only cells, the SPEF, a stand-alone SDC for each mode and corner, the pin table, the
clock insertion table, the scan chain table and the rule report, with a manifest of their sizes
and checksums. The integration guide (*irbis-cfr integration*) tells you how to use them.

Rebuilding
----------

The repository holds no release tags, so this release is known by its commit, 5fea107.
``make release-build RELEASE=1.0 THREADS=4``, run on a later commit that has the target, adds a
detached work tree of 5fea107 at ``build/releases/1.0`` and runs ``make back-end views`` in it,
with the tree's own build folder. It rebuilt the routed database of route5 byte for byte in
6 minutes on 4 threads (runs/rebuild.rst). For a whole sign-off, check out 5fea107 in a clean
clone with the locked limits beside it and run ``make signoff``.

Known limits
------------

- The block holds 159,955 placed cells (137,188 synthesized) against the estimate of about
  84,000, at GENERATORS = 2, the lowest value of the accepted range (*irbis-cfr specification*,
  section Size).
- Four of the sign-off mutants survive the block's testbench, because none changes a port. The
  unit benches catch each of them, but the sign-off count stays at 27 of 30 and 19 of 20.
- The SRAMs have a typical timing view only, which serves every corner with a 10% derate, and
  their power is the figure of each view (86.1 mW of the block's total) or, for the static drop,
  the estimated 2, 3 and 5 mW. The SRAMs are black boxes in the DRC and LVS.
- The routed equivalence check holds ``scan_en`` at 0, so the scan chains are checked by the
  scan shift simulation alone.
- The four-state reset check finds a lost reset of a whole pipeline or of the reset tree, not of
  one register (runs/check_faults.rst).
- The timing models cover the functional mode only, and the abstract was tried only in a small
  trial top level without a supply grid.
