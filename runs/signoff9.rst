signoff9: release 1.3
=====================

Run signoff9 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a clean clone of 8066a51
with the locked limits beside it. It rebuilt release 1.2 from commit 60c9529, with the same final
DEF as run signoff8 (sha256 efed1859...), applied the change of ``eco/zero_threshold`` with the
metal-only stage, ran the project's checks on the changed layout and then the whole ``signoff
run`` with the targets of release 1.3. It took 103 minutes from the clone, and gave::

    SIGNOFF PASS irbis_cfr: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run release4, ``signoff run signoff/irbis_cfr.toml -j 4 --release`` in the same clone at 2012034
(8066a51 with signoff9's runs/signoff.csv and records), applied the release bars to the same
layout in 85 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irbis_cfr: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check started from release 1.2's rebuilt database and kept its base layers, pins, pin
order and outline, with cells added, removed, moved and resized 0 and 46 nets rerouted. Every
goal of release 1.3 was met (goals 11 of 11). The stage report of the run was that of
runs/zero_threshold.rst, net for net, and its final DEF was the same as the working build's
(sha256 cca2a664...). The project's checks before the command all passed: the floorplan check
on release 1.2's placement, the views with the release compare (0 differences against release
1.0), the SLVT share, the layout picture, the spare report, the bench and unit benches, the scan
shift of 16 chains, the reset check and both jobs of the routed equivalence.

Before and after
----------------

===============================  ==================  ==================  =====================
figure                           signoff8 (1.2)      signoff9 (1.3)      target of 1.3
===============================  ==================  ==================  =====================
standard-cell area               23,854.6 um2        23,854.6 um2        at most 23,855 um2
cells added, removed, moved,     n/a                 0, 0, 0, 0          0 each
resized
nets rerouted                    n/a                 46 (the change      the change list's
                                                     list's only)
spare cells used                 0 of 585            17 of 585, in 7
                                                     groups
power on the workload at TT      140.27 mW           140.27 mW           at most 141.5 mW
  SRAMs                          86.14               86.14
  registers                      32.35               32.35
  clock tree                     14.50               14.51
  hold buffers                   0.34                0.34
  repair and port buffers        0.68                0.68
  inverters on QN                1.21                1.21
  other logic                    5.04                5.04
setup slack, func SS             +15.6 ps            +16.9 ps            at least +15.0 ps
hold slack, func FF              +10.1 ps            +10.1 ps            at least +8.0 ps
worst new path, setup at SS      n/a                 +26.4 ps (flow)
worst new path, hold at FF       n/a                 +116.5 ps (flow)
clock skew on clk                41.4 ps             40.7 ps
port registers from the mean     20.8 ps             20.7 ps (func, SS)
SLVT share                       13.0%               13.0%
static drop, VDD and VSS         0.71%, 0.80%        0.71%, 0.80%
lines, branches                  98.38%, 96.58%      98.38%, 96.58%
mutants, all and control         27 of 30, 19 of 20  27 of 30, 19 of 20
bench runs                       10                  11
sign-off run                     93 min              103 min
===============================  ==================  ==================  =====================

The power split is ``scripts/power_split.py`` on the run's instance power: the new gates draw too
little to change a group's figure at two decimals. The new paths' figures are the flow's timer on
the stage's extraction (runs/zero_threshold.rst), since sign-off lists only its fifteen worst
paths, and the worst setup path of sign-off is still the DPD threshold input ``dpd_thr_value[1]``.
Its 1.3 ps gain comes from the register that the port budgets count from, which the new
parasitics move, not from a change of the port path. The worst hold path, +10.1 ps at FF in both modes, runs from
``u_lane0_stage2.u_capture.write_word[62]`` to its SRAM's data input, away from the change.

The synthesis of the revision-1 RTL, against which sign-off compares the changed netlist, has
126,108 cells (127,864 for release 1.2's RTL with that run's synthesis). The layout keeps release
1.2's cells.

Not run or not applicable: antenna (the kit has no antenna rules), rebuilt and levels (no
hardened view), faults (no ``[[fault]]`` is listed) and record (this run wrote runs/signoff.csv).
The DRC deck ran on 126 of the die's 630 windows, with 75,402 stock-rule markers not judged.
