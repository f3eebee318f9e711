signoff10: release 1.4
======================

Run signoff10 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone of df4b772
with the locked limits beside it. It built the layout from the RTL, ran the project's checks on it
and then the whole ``signoff run`` with the targets of release 1.4. It took 115 minutes from the
clone, beside a CI run for most of it, and gave::

    PASS  slack        36 of 36 items passed, 2375 s
    PASS  drc          3 of 3 items passed, 5343 s
    PASS  mutants      2 of 2 items passed, 5436 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS irbis_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its final DEF equals that of the working build at the same commit (sha256 f86cf077...). Every goal of release
1.4 was met. The project's checks before the command all passed: the rule report (0 segments below
M5 over 528 trunk nets, 0 padding violations, 0 shapes on reserved tracks), the floorplan check,
the views with the release compare (0 differences against release 1.0), the SLVT share (13.3% of
142,658 cells), the layout picture, the spare report (45 whole groups, none used), the bench and
the five unit testbenches, the tracker's with 560 decisions, the scan shift of 16 chains with 0
mismatches, the reset check and all three equivalence jobs.

Run release5, ``signoff run signoff/irbis_cfr.toml -j 4 --release`` in the same clone at ce23943
(df4b772 with signoff10's runs/signoff.csv and records), applied the release bars to the same
layout in 92 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irbis_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

===============================  ==================  ==================  =====================
figure                           signoff9 (1.3)      signoff10 (1.4)     target of 1.4
===============================  ==================  ==================  =====================
synthesized cells                126,108             129,048
placed cells                     142,135             142,658             at most 168,000
standard-cell area               23,854.6 um2        24,059.2 um2        at most 24,350 um2
power on the workload at TT      140.27 mW           140.21 mW           at most 141.5 mW
  SRAMs                          86.14               86.14
  leakage                        n/a                 3.06
  clock tree                     14.51               14.43
setup slack, func SS             +16.9 ps            +18.7 ps            at least +15.0 ps
hold slack, func FF              +10.1 ps            +9.2 ps             at least +8.0 ps
clock skew on clk                40.7 ps             52.4 ps             at most 60 ps
port registers from the mean     20.7 ps             20.2 ps (func, SS)  at most 30 ps
SLVT share                       13.0%               13.3%               at most 25%
static drop, VDD and VSS         0.71%, 0.80%        0.71%, 0.73%        at most 2% each
lines, branches                  98.38%, 96.58%      98.39%, 96.58%      at least 90%
mutants, all and control         27 of 30, 19 of 20  27 of 30, 19 of 20  85%, 70%
sign-off run                     103 min             115 min
===============================  ==================  ==================  =====================

The worst setup path at SS runs from ``dpd_thr_value[7]`` to ``u_output.thr_value[7]``, and the
worst hold path at FF from ``u_lane0_stage1.u_capture.write_word[29]`` into its pong SRAM. The
four mutants that survive (1, 9, 24 and 99) are those of the earlier runs, and the unit
testbenches catch each of them (runs/runs.rst, section Mutants).

What came before
----------------

The first clean-clone run at 5b54522 (slvt1) stopped at the SLVT check with 29.7%: the setup
repair at global route had sized all cells together and moved 28,567 cells to SLVT. Sign-off's
timing and power groups on that layout (track1) read +15.0 ps of setup, +9.5 ps of hold and
141.33 mW. With the repair at global route held to small steps, the layout of df4b772 has 307
threshold swaps there and the figures above (runs/runs.rst).

Not run
-------

The DRC deck ran on 126 of the die's 630 windows. ``make release-build RELEASE=1.4``
(run rebuild15) gave the same final DEF.
