signoff6: release 1.1
=====================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone at edfd0ad, with the locked limits
beside the clone and the goals of release 1.1 in signoff/irbis_cfr.toml. It built the layout
from synthesis to GDS (layout route6), ran the project's checks, wrote the views and then ran
``signoff run signoff/irbis_cfr.toml -j 4 --record``, which took 77 minutes::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS irbis_cfr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars were applied in run release2 on the same layout (see runs/runs.rst).

The whole ``make signoff`` took 84 minutes. The goals check holds the four goals of release 1.1
besides the locked ones. Project checks on the same layout, all passed::

    floorplan check  0 checks failed, 214 signal pins where the pin order puts them
    rule report      trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0
    clock report     clk 254.1 to 299.0 ps at SS (44.9 ps), port registers within 10.5 ps of the mean
    SLVT share       15.6 % of 146,211 cells (at most 25 %)
    views            track check PASS, top trial 0 DRC markers, models within 2.0 ps (72 func, 54 shift figures)
    release compare  outline, 216 abstract pins, open reserved tracks and 214 pin table rows equal to 1.0's
    bench            10 passed, 0 failed; latency 582 cycles, 2,000 samples per 1,000 cycles
    unit benches     2 passed, 0 failed
    scan shift       16 chains, 0 mismatches
    reset check      4,725 edges checked, 0 unknown
    equivalence      routed netlist EQUIVALENT to the RTL with scan_en at 0 (make equiv-final)

Setup and hold slack by mode and corner, in ps:

=====  ======  ==============  ==============  ==============  ==============
mode   corner  setup signoff5  setup signoff6  hold signoff5   hold signoff6
=====  ======  ==============  ==============  ==============  ==============
func   SS      +15.6           +23.5           +26.3           +28.7
func   TT      +79.9           +84.5           +14.3           +20.1
func   FF      +111.1          +115.5          +8.2            +9.6
shift  SS      +283.7          +276.7          +26.3           +28.7
shift  TT      +399.1          +398.8          +14.3           +20.1
shift  FF      +461.4          +463.8          +8.2            +9.6
=====  ======  ==============  ==============  ==============  ==============

The worst setup path at SS starts at ``dpd_thr_sel[3]``, and the worst hold path at FF ends at
``u_input.port_data[56]``, from ``duc_data[56]``. The static drop is 0.71% (4.98 mV) on VDD and
0.90% (6.33 mV) on VSS, against 0.71% and 0.73% in signoff5.

Against release 1.0
-------------------

Release 1.0's figures are those of signoff5 and, for the cell kinds and the power groups, of
the rebuilt layout of release 1.0 (run power1). The cell kinds are those of the final report of
the flow (``build/flow/irbis_cfr/reports/6_final.rpt``), and the power groups those of
``scripts/power_split.py`` on each run's power check.

===============================  ================  ================
figure                           release 1.0       release 1.1
===============================  ================  ================
synthesized cells                137,188           133,283
placed cells                     159,955           146,211
  flip-flops                     32,736            32,736
  clock gates                    25                134
  clock buffers                  1,551             1,477
  hold buffers                   14,313            3,774
  other buffers                  3,232             3,833
  inverters on QN                15,480            14,197
  other inverters                17,640            17,438
  other logic                    74,978            72,622
standard-cell area               25,217.9 um2      24,197.2 um2
power on the workload at TT      145.92 mW         141.43 mW
  SRAMs                          86.15             86.12
  registers                      37.03             33.48
  clock tree                     14.92             14.42
  hold buffers                   0.62              0.32
  repair and port buffers        0.80              0.84
  inverters on QN                1.28              1.17
  other logic                    5.13              5.07
setup slack, func SS             +15.6 ps          +23.5 ps
hold slack, func FF              +8.2 ps           +9.6 ps
clock skew on clk (sign-off)     28.6 ps           46.7 ps
SLVT share                       11.3%             15.6%
sign-off run                     70 min            77 min
===============================  ================  ================

Scan chains by clock leaf
-------------------------

Release 1.0 stitched the chains by location after global placement, so neighbours sat on
different clock leaves: 19,434 links in the final tree. The clock stage now regroups the scan
flops of each clock in the order of a walk down its tree, the flops of each leaf nearest first
and the nearest subtree next, and cuts that order into 15 chains on ``clk`` and one on
``ring_clk`` of equal length. Links between leaves fell to 1,241, and the hold buffers that the
clock stage adds from 10,255 to 1,821. The reorder touches only scan inputs and the inputs of the
``scan_out`` gates, removes link buffers left without a load, and stops if any other pin
changed. The reorder of route1, removed at route2, could move the input of a buffer at a chain
end that also drove functional loads, as its code reads, and this check would have stopped that.

Three checks show it on route6. The routed netlist is equivalent to the RTL with ``scan_en`` at
0, and the scan shift simulation passes through all 16 chains. The fault case
``tests/cases/scan_reorder_fault/run_fault.sh`` runs the reorder again on the built tree, once
unchanged and once with the D inputs of two flops swapped while it links them::

    reorder fault: links between leaves 1241 before, 1241 after, 204 link buffers removed
    reorder fault: D of u_input.carry_strobe\[6\]$_SDFF_PP0_ and u_input.carry_strobe\[3\]$_SDFF_PP0_ swapped
    scan reorder: u_input.carry_strobe\[3\]$_SDFF_PP0_/D moved from '_071854_' to '_071857_'
    scan reorder: u_input.carry_strobe\[6\]$_SDFF_PP0_/D moved from '_071857_' to '_071854_'
    reorder fault: the reorder stopped: scan reorder: 2 pins other than scan inputs changed
    unchanged reorder: passed
    reorder with a moved D pin: stopped by the reorder's pin check
    routed equivalence on the faulty netlist: failed (exit 2)

The equivalence check on the faulty netlist ended without an answer after 19 minutes rather
than with a difference, which counts as a failure. The 204 buffers that the second, unchanged
run removed are hold buffers that the first run's links had needed.

Clock gating
------------

Run power1 showed that almost all register power is clock-pin power. Synthesis now gates the
clocks of the enabled registers in the units that the RTL leaves ungated (the configuration
registers, the ring CDC and node, the channelizer, and each lane's delay and allocator), with 8 to
64 bits behind an ``ICGx1`` gate: 109 gates over 2,464 bits. The ring FIFO pointers and their Gray
copies stay on the free clock, since they feed the synchronizers. Synthesis ties the new gates'
test enable low, so the scan stage puts it on ``scan_en``. A netlist with the 109 test enables
tied low failed the scan shift simulation on 2,318 bits. With the scan reorder alone, the sign-off
power check read 145.52 mW. With clock gating as well it read 141.43 mW, and the configuration
registers' 1,366 enabled flops draw 0.01 to 0.04 uW each instead of about 1.84. The gated branches
raised the clock skew on ``clk`` from 33.0 to 46.7 ps in the sign-off clock check.

DPD threshold inputs
--------------------

With clock gating the worst port path became ``dpd_thr_sel[1]`` into a register that its loads
across the lanes had pulled 185 um from its pin. The ECO's hold repair then took its setup from
+17.0 to +6.8 ps in the flow's report. The 21 DPD threshold input registers now stand beside
their pins after global placement, and hold repair keeps the stage's setup margin. The flow's
final setup slack rose to +17.9 ps.

Clock trunks and margins
------------------------

The router took three gated clock trunks onto M4 between neighbouring clock gates. The ECO
routes such nets again, and once more with M5 as the lowest layer for any that remain, which
cleared all three. The repair margins rose to 15 ps of setup and 10 ps of hold at the tree, 12
and 10 ps at global route, and 14 and 11 ps in the ECO, because sign-off read the hold on a DPD
input 2 ps under the flow's figure in an earlier layout.

Placed cells
------------

The target of 144,000 placed cells is not met, at 146,211. Three attempts beyond the scan
reorder and clock gating were made:

==============================================  ==============  ==================================
attempt                                         placed cells    result
==============================================  ==============  ==================================
registers free to store the complement          156,531 on      sign-off RTL check failed on
                                                the flow of     25,273 of 30,617 registers
                                                release 1.0
complemented delay lines in the peak detector   144,485         24,236.2 um2, over the area goal,
(RTL)                                                           and setup 7 ps lower; reverted
repair margins of 10/5 and 8/5 ps               145,976         setup +13.3 ps in the flow, hold
                                                                repair held back; reverted
==============================================  ==============  ==================================

runs/synthesis.rst gives the inverters on QN by unit. signoff/pending lists the target.

Not run or not met
------------------

- The placed cell target, as above.
- The clock skew grew with the gated branches and stays within its limit.
- The DRC deck ran on 126 of the die's 630 windows, and 71,272 markers in 14 rules that stock
  blocks break too were not judged.
- The RTL check rests 2,390 of its 99,678 compare points on random cycles.
- Four mutants survive the testbench, as in signoff5 (27 of 30, 19 of 20), and the unit benches
  catch them.
- The SRAMs' power and timing are each view's estimates.
