Vectors of release 1.3
======================

Release 1.3 changes the threshold write of the register file. A DPD update whose value is 0
writes nothing, so the threshold keeps its value, and a ring write of the same threshold at that
edge is performed. A DPD update of any other value still wins over a ring write at the same edge,
and a ring write of 0 is still taken. ID reads 0x43465211, with metal revision 1 in bits 7:4.

Model
-----

The model drops a DPD update of zero before it writes the register file, and reads ID as the
block identifier with the metal revision in bits 7:4 (99a3d0d). Every vector file was then
regenerated with ``model/gen_cases.py``.

The model's driver used to refuse a ring write of a threshold during traffic unless a DPD update
of the same threshold was held over the whole window of the write, because the bench knows the
edge at which a ring write lands only to within 29 cycles. A held update of zero no longer
overrides the write, so the driver now lets such a write through and checks that no sample in a
stage's input register within that window exceeds the old or the new threshold of its antenna
(069d0b7). A DPD update of the same threshold that covers only part of the window is still
refused.

Run zero_threshold
------------------

The run configures one carrier (30 MHz, weight 0x8000), loads and commits its pulse, and plays
one segment of 8,700 cycles with 2,000 samples per antenna at an RMS of 2,500. No strobe is sent,
so the background loop stays idle. Stage 1 thresholds are 12,000, except L1 antennas 1, 2 and 3
at 16,000, 14,000 and 16,000. Stage 2 thresholds are 20,000, except L3 antenna 2 at 10,000.
Peaks are placed 150 samples apart on the antennas that each case watches.

Cycles are those of the segment, as the bench prints them, and an update in cycle t is in force
from cycle t + 1. THRESHOLD[i] has i = {stage - 1, lane, antenna}.

=================  ===================  ======================  ==================  ========================
case               DPD updates          ring write              peaks               output and read-back
=================  ===================  ======================  ==================  ========================
zero alone         0 to THRESHOLD[0]    none                    15,000 on L0        cut at 12,000 before and
                   in cycle 2001                                antenna 0 from      after, samples between
                                                                sample 100          peaks unchanged
zero held          0 to THRESHOLD[14]   none                    13,000 on lane 1    cut by stage 2 at 10,000
                   in cycles 2600 to                            antenna 2 from      before and after
                   2615                                         sample 120
same threshold     0 to THRESHOLD[5]    12,000 to THRESHOLD[5]  14,000 on L1        uncut before the write,
                   in cycles 4000 to    at about cycle 4393     antenna 1 from      cut after it, reads
                   4699                 (4364 to 4422)          sample 130          0x2ee0
other threshold    0 to THRESHOLD[2]    12,000 to THRESHOLD[7]  15,000 on L0        L0 antenna 2 cut
                   in cycles 5600 to    at about cycle 5942     antenna 2 from      throughout, L1 antenna 3
                   6299                 (5913 to 5971)          sample 110, 14,000  cut only after the
                                                                on L1 antenna 3     write, THRESHOLD[7]
                                                                from sample 160     reads 0x2ee0
zero, then 10,000  0 to THRESHOLD[3]    none                    13,000 on L0        13,000 cut, 11,000 at
                   in cycle 6804,                               antenna 3 at        samples 1550 and 1700
                   10,000 in cycle                              samples 150 to      uncut, at 1850 cut
                   6805                                         1350, 11,000 at
                                                                1550, 1700, 1850
ring write of 0    none                 0 to THRESHOLD[15]      none                reads 0
                                        after traffic
=================  ===================  ======================  ==================  ========================

Sample 1700 of L0 antenna 3 is in the stage 1 input register in the cycle after the zero update,
which is the one cycle in which release 1.2 holds a threshold of 0 there. After the traffic the
run reads all sixteen thresholds and the four DROP_COUNT registers (0). The scenario checks each
outcome of the table on the model's output before the vectors are written.

The run takes 28,681 clk cycles with its ring script (20 us simulated, 236 ring entries). It ran
in 0.7 s under ``make bench`` and in 0.86 s of wall time within the sign-off bench, where the
eleven runs together took 20.6 s (``rtl_simulation_s``).

On release 1.2's RTL
--------------------

A copy of the RTL in ``build/release_1.2/rtl/`` holds cfr_regs.sv and cfr_pkg.sv of c0503f0^ and
the other files of HEAD, which equal release 1.2's. ``build/release_1.2/design.json`` names these
files, and a copy of signoff/irbis_cfr.toml names that design description::

    signoff run build/release_1.2/irbis_cfr.toml --only bench -j 4 --out build/release_1.2/signoff -v

    FAIL  bench        10 of 15 items passed, 31 s
      fail run/test=zero_threshold: BENCH FAIL: read of 015 returned 00000000, expected 00002ee0 (at 13638.002 ns, test zero_threshold)

The run's log::

    MISMATCH segment 0 cycle 2354 (clk edge 17825): expected valid 1 data 0658104a_f80601c7, got valid 1 data 0658104a_f80701c8
    BENCH FAIL: read of 015 returned 00000000, expected 00002ee0 (at 13638.002 ns, test zero_threshold)

reset_both, reset_core, reset_ring and ring_burst fail there too, with ``read of 000 returned
43465201, expected 43465211``. A first version of the new run also read ID at its start, which
failed on release 1.2 before any threshold case was reached, so that read was dropped (b3e4c83).

The bench stops at its first failure, so each case was also generated alone, with the zero
updates and in-traffic writes of the other cases left out, into ``build/release_1.2/cases/`` (not
committed). Every one passes on release 1.3's RTL and fails on release 1.2's:

=================  ===================  ==========================================
case               first mismatch       release 1.2
=================  ===================  ==========================================
zero alone         cycle 2354           1462 output mismatches in segment 0
zero held          cycle 2824           1348 output mismatches
same threshold     cycle 4455           read of 015 returned 00000000
other threshold    cycle 6176           599 output mismatches
zero, then 10,000  cycle 7137           125 output mismatches
=================  ===================  ==========================================

Each count equals the number of output cycles of that case's antenna in which a model with
release 1.2's rule differs from the committed vectors.

The ten runs of release 1.2
---------------------------

``git diff c0503f0 -- tests/cases`` shows no change to the core.hex and expect.hex of the ten
runs. Six lines of their ring.hex files change, each a read of ID whose expected word goes from
``300043465201`` to ``300043465211``: one each in reset_both, reset_core and ring_burst, and three
in reset_ring. No vector of the ten runs holds a DPD update of zero, so the new rule changes none
of their outputs.

Checks
------

``signoff run signoff/irbis_cfr.toml --only lock,design,bench,coverage,mutants -j 4 --out
build/function`` gave SIGNOFF PARTIAL with design, bench, coverage and mutants passed. The
mutant check took 540 s. ``make model-check`` gave 11 passed, 0 failed and ``make unit-tests``
2 passed, 0 failed.

==================  ===================  ==============================
figure              release 1.2          release 1.3 vectors
==================  ===================  ==============================
bench runs          10 passed            11 passed
lines               98.38%               98.384% (1,400 of 1,423)
branches            96.58%               96.583% (537 of 556)
mutants, all        27 of 30             27 of 30
mutants, control    19 of 20             19 of 20
model check         10 passed            11 passed
unit benches        2 passed             2 passed
==================  ===================  ==============================

The survivors are mutants 1, 9, 24 and 99, the four that the unit benches catch (the run table
Runs, section Mutants). None of the fifty drawn mutants lies in the new update logic, so three
mutants of it were made by hand in copies of the RTL, under ``build/new_logic_mutants/``, and
all eleven runs were repeated on each. All three fail zero_threshold:

=============================================  ==================================================
change in cfr_regs.sv                          first failure
=============================================  ==================================================
``thr_update = thr_valid``                     zero_threshold: read of 015 returned 00000000
``thr_update = 1'b0``                          zero_threshold: 121 output mismatches, and
                                               stages_and_load: read of 017 returned 00001234
compare with ``16'd1`` in place of ``16'd0``   zero_threshold: read of 015 returned 00000000
=============================================  ==================================================

Not checked: the lock check was N/A, because the clone had no locked files beside it to compare
with. No gate-level run was made.
