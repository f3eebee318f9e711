signoff8 and release3: release 1.2
===================================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a clean clone at 60c9529, with the locked
limits beside the clone and the goals of release 1.2 in signoff/irbis_cfr.toml. It built the
layout from synthesis to GDS, ran the project's checks, wrote the views and then ran
``signoff run signoff/irbis_cfr.toml -j 4 --record``::

    PASS  slack        36 of 36 items passed, 1724 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS irbis_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

signoff/pending is empty. The whole ``make signoff`` took 93 minutes, from synthesis, with at
most 19.5 GB in one process, while other runs shared the machine. Its final DEF has the same
sha256 as the layouts of run dev4 and of ``make release-build RELEASE=1.2``.

release3 then ran ``signoff run signoff/irbis_cfr.toml -j 4 --release`` in the same clone, on the
same layout, at ff203e1, which adds signoff8's runs/signoff.csv to 60c9529 and nothing else::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irbis_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 80 minutes, at most 15.7 GB in one process, and its figures equal those of signoff8.

Project checks on the same layout, all passed::

    floorplan check  0 checks failed, utilization 60.87% (at most 63%)
    rule report      trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0
    SLVT share       13.0 % of 142,135 cells (at most 25 %)
    spare report     45 groups, 585 cells, 68.89 um2, 95% of cells within 18.0 um of a group
    views            track check PASS, top trial 0 DRC markers, models within 0.3 ps (func) and 0.7 ps (shift)
    release compare  outline, 216 abstract pins, open reserved tracks and 214 pin table rows equal to 1.0's
    bench            10 passed, 0 failed; latency 582 cycles, 2,000 samples per 1,000 cycles
    unit benches     2 passed, 0 failed
    scan shift       16 chains, 0 mismatches
    reset check      passed
    equivalence      paired with the synthesized netlist EQUIVALENT, and against the RTL EQUIVALENT, with scan_en at 0

Setup and hold slack by mode and corner, in ps:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup signoff6  setup signoff8  hold signoff6   hold signoff8
=====  ======  ==============  ==============  ==============  ==============
func   SS      +23.5           +15.6           +28.7           +30.2
func   TT      +84.5           +80.5           +20.1           +19.5
func   FF      +115.5          +113.0          +9.6            +10.1
shift  SS      +276.7          +220.6          +28.7           +30.2
shift  TT      +398.8          +366.7          +20.1           +19.5
shift  FF      +463.8          +445.4          +9.6            +10.1
=====  ======  ==============  ==============  ==============  ==============

The worst setup path at SS runs from ``dpd_thr_value[1]`` into ``u_output.thr_value[1]``, and the
next internal one from ``u_regs.weight_ceil[49]`` into the tracker at +22.3 ps. The worst hold
path at FF ends at a data input of a capture SRAM, and the worst threshold input's hold is +11.1
ps (``dpd_thr_value[9]``).

Against release 1.1
-------------------

The cell kinds are those of the flow's final report, with the spares and revision ties apart,
and the power groups those of ``scripts/power_split.py`` on the power check of release3, which
read the same layout as signoff8 and gave the same total.

===============================  ================  ================
figure                           release 1.1       release 1.2
===============================  ================  ================
synthesized cells, no SRAMs      133,283           127,864
placed cells, no spares          146,211           141,542
  flip-flops                     32,736            32,736
  clock gates                    134               234
  clock buffers                  1,477             2,111
  hold buffers                   3,774             4,904
  other buffers                  3,833             3,203
  inverters on QN                14,197            13,508
  other inverters                17,438            16,888
  other logic                    72,622            67,958
spare cells                      none              585
metal revision tie cells         none              8
standard-cell area               24,197.2 um2      23,854.6 um2
  of it spares                   none              68.9 um2
power on the workload at TT      141.43 mW         140.27 mW
  SRAMs                          86.12             86.14
  registers (spares among them)  33.48             32.35
  clock tree                     14.42             14.50
  hold buffers                   0.32              0.34
  repair and port buffers        0.84              0.68
  inverters on QN                1.17              1.21
  other logic                    5.07              5.04
setup slack, func SS             +23.5 ps          +15.6 ps
hold slack, func FF              +9.6 ps           +10.1 ps
scan_en, shift: setup at SS      not timed         +1,228.5 ps
scan_en, shift: hold at FF       not timed         +65.5 ps
clock skew on clk (sign-off)     46.7 ps           41.4 ps
port registers from the mean     11.4 ps           20.8 ps (func, SS)
SLVT share                       15.6%             13.0%
sign-off run                     77 min            93 min
===============================  ================  ================

The sign-off command reports no figure for ``scan_en`` alone. The two ``scan_en`` rows come from
``make worst-paths TIMING_MODE=shift PATHS_FROM=scan_en`` with sign-off's parasitics of signoff8,
one corner a session: the worst setup path runs to ``scan_out[11]`` and the worst hold path to
``scan_out[14]``; into a flip-flop's scan enable the worst hold slack is +67.5 ps
(``u_regs.drop_seen[1]``). The sign-off run time of release 1.2 includes synthesis and the
layout, and three other runs shared the machine for most of it.

Setup target
------------

signoff7 missed the setup target by 0.9 ps on the DPD threshold inputs. The cause was in the
flow, not in the design. After the tree the SDC counts the port budgets from the register nearest
the mean clock arrival and picks that register when it is read. Every stage read its SDC before
it had parasitics, so the pick was made on bare pins. It fell on a register behind a clock gate
that sat at the mean at the slow corner but 5.2 ps before it at the fast one, where the flow then
read the threshold inputs' hold 5.2 ps worse than sign-off does (+12.8 against +18.0 ps on
``dpd_thr_sel[3]``, with sign-off's parasitics of signoff7). Hold repair bought delay for that,
which setup then lacked. Sign-off reads its parasitics before the SDC. Since 60c9529 each stage
reads the SDC with ideal clocks, then its parasitics, then the SDC again, so that the pick is
made on the same wires as the timing. With no other change, the rebuilt layout met +15.6 ps at
SS and +10.1 ps at FF (run dev4), and the window of the threshold inputs lies between +15.6 ps of
setup and +11.1 ps of hold.
