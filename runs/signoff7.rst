signoff7: release 1.2
=====================

``make signoff SIGNOFF_ARGS=--record THREADS=8`` ran in a clean clone at 65e152a, with the locked
limits beside the clone and the goals of release 1.2 in signoff/irbis_cfr.toml. It built the
layout from synthesis to GDS, ran the project's checks, wrote the views and then ran
``signoff run signoff/irbis_cfr.toml -j 4 --record``::

    OPEN  goals        6 of 7 items passed, 0 s
    SIGNOFF OPEN irbis_cfr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one open item is the setup goal::

    setup_slack_ns fail 0.014063 (at least 0.015)

signoff/pending lists it, so the verdict is OPEN and not PASS. The release bars were not run.
Two earlier starts of the same run stopped in the project's checks before the sign-off command:
the floorplan check still asked for 62% utilization within a point of the fixed outline (60.87%
now), and the scan chain reader stopped on the spare buffers' open outputs. Both checks were
mended (d568ce6, 65e152a), and the third start is the one recorded. The whole ``make signoff``
took 73 minutes, with the layout already built by the second start from the same inputs, and at
most 15 GB in one process. The final DEF has the same sha256 as the one that ``make release-build
RELEASE=1.2`` built.

Project checks on the same layout, all passed::

    floorplan check  0 checks failed, utilization 60.87% (at most 63%)
    rule report      trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0
    SLVT share       12.2 % of 142,229 cells (at most 25 %)
    spare report     45 groups, 585 cells, 68.89 um2, 95% of cells within 18.0 um of a group
    views            track check PASS, top trial 0 DRC markers, models within 2.0 ps (72 func, 54 shift figures)
    release compare  outline, 216 abstract pins, open reserved tracks and 214 pin table rows equal to 1.0's
    bench            10 passed, 0 failed; latency 582 cycles, 2,000 samples per 1,000 cycles
    unit benches     2 passed, 0 failed
    scan shift       16 chains, 0 mismatches
    reset check      passed
    equivalence      paired with the synthesized netlist EQUIVALENT, and against the RTL EQUIVALENT, with scan_en at 0

``make release-compare-bad`` on the same views reported 2 differences on a pin moved by one track.

Setup and hold slack by mode and corner, in ps:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup signoff6  setup signoff7  hold signoff6   hold signoff7
=====  ======  ==============  ==============  ==============  ==============
func   SS      +23.5           +14.1           +28.7           +35.5
func   TT      +84.5           +80.2           +20.1           +19.4
func   FF      +115.5          +112.4          +9.6            +9.2
shift  SS      +276.7          +211.1          +28.7           +35.5
shift  TT      +398.8          +361.6          +20.1           +19.4
shift  FF      +463.8          +442.6          +9.6            +9.2
=====  ======  ==============  ==============  ==============  ==============

The worst setup path at SS runs from ``dpd_thr_sel[3]`` into ``u_output.thr_select[3]``. The
worst hold path at FF ends at pin ``wd_in[29]`` of a capture SRAM. Mode ``shift`` now leaves
``scan_en`` free with a 3 ns input budget, and none of its worst paths ends at a scan enable
pin. The static drop is 0.71% on VDD and 0.81% on VSS. Clock skew on ``clk`` is 46.1 ps and the
port registers lie within 20.0 ps of the mean arrival at SS in mode func.

Against release 1.1
-------------------

The cell kinds are those of the flow's final report, with the spares and revision ties apart,
and the power groups those of ``scripts/power_split.py`` on the power check of run dev2, which
read the same layout and gave the same 140.05 mW.

===============================  ================  ================
figure                           release 1.1       release 1.2
===============================  ================  ================
synthesized cells, no SRAMs      133,283           127,864
placed cells, no spares          146,211           141,636
  flip-flops                     32,736            32,736
  clock gates                    134               234
  clock buffers                  1,477             2,111
  hold buffers                   3,774             4,935
  other buffers                  3,833             3,227
  inverters on QN                14,197            13,485
  other inverters                17,438            16,928
  other logic                    72,622            67,980
spare cells                      none              585
metal revision tie cells         none              8
standard-cell area               24,197.2 um2      23,847.8 um2
  of it spares                   none              68.9 um2
power on the workload at TT      141.43 mW         140.05 mW
  SRAMs                          86.12             86.14
  registers (spares among them)  33.48             32.21
  clock tree                     14.42             14.46
  hold buffers                   0.32              0.34
  repair and port buffers        0.84              0.68
  inverters on QN                1.17              1.20
  other logic                    5.07              5.01
setup slack, func SS             +23.5 ps          +14.1 ps
hold slack, func FF              +9.6 ps           +9.2 ps
worst scan_en slack, shift       not timed         not among the worst paths
clock skew on clk (sign-off)     46.7 ps           46.1 ps
SLVT share                       15.6%             12.2%
sign-off run                     77 min            69 min
===============================  ================  ================

The sign-off command reports no figure for ``scan_en`` alone. On the layout of route6 with the
shift constraints of this release, a session of the flow's timer with sign-off's parasitics found
its worst setup slack into flip-flops and clock gates at +5,089 ps at SS and its worst hold slack
at +57 ps at FF; that was not repeated on this layout.

Setup target
------------

The setup target of +15.0 ps is missed by 0.9 ps on the DPD threshold inputs. These 21 inputs
have a budget of 65% of the period from the mean clock arrival, and the registers that take them
sit on the ungated part of the tree at the east edge. The wider clock gating of this release puts
a second clock gate in front of 5,832 more registers, so the mean arrival passes more gates, whose
delay grows more from the fast to the slow corner than that of the buffers to the port registers.
The window between the inputs' setup at SS and hold at FF shrank from about 40 to about 20 ps
(runs gate1 and high1). Standing the registers 30 um in from their pins widened it again, since
the wire's delay changes less between corners than a hold buffer's. The figure of each try is in
runs/runs.rst. Dropping the wider gating would have met setup but missed the power goal (142.15
mW in high1).
