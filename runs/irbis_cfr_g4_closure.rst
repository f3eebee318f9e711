Closure of irbis_cfr_g4
=======================

The derivative's top now stands on its frozen outline of 379.080 x 189.540 um, with the block
``cfr_stage`` of the second pass (144.720 x 79.920 um) placed four times. This record follows the
attempts from frozen7 to frozen22 in the engineers' build, each judged at global route first, and
the closing pass ``g4pass3``, built and signed off in a clean clone with the lock beside it.

Causes and fixes
----------------

=============================  ==========================================  =========================================  ========
class                          cause                                       fix                                        run
=============================  ==========================================  =========================================  ========
top netlist moved with the     the top was synthesized against the         a timing model written from the block's    frozen7
block's views                  block's routed timing views                 port budgets; the netlist came out equal
                                                                           with the views before and after the
                                                                           spare grid change
block clock pin nets below M5  a block's clk pin counted as a register     the pin ends a trunk, so the net keeps     frozen7
                               clock pin, so those nets were leaves        the trunk rule and M5 to M7
VSS drop 11.52% (estimate),    the grid's clean-up of off-centre M5 to M8  the clean-up takes only those cuts and     frozen14
3.37% at sign-off              stacks took the rail stacks beside them     their M6 and M7 patches; M5 straps every
                               and cut the first VSS rail above the south  2.56 um for each net
                               copies off the straps
ECO left 14 clock nets open    a floor of M5 for the whole reroute of the  low trunks routed again at the default     frozen13
                               low trunks also bound the neighbours        width, up to three rounds, before the
                                                                           repair and after it
DPD threshold hold at FF,      the layout tool reads these input paths     the ECO shifts their checks by 5 ps and    frozen20
-4.7 ps at sign-off            5 ps better for hold and worse for setup    gives each chain that still misses hold
                               than sign-off, and its hold repair left     slower cells, the swap that leaves the
                               them                                        most slack on the nearer check
scan enable hold in shift at   the flow frees scan_en without a budget,    the ECO gives scan_en the hold budget of   frozen22
FF, -4.5 ps                    so no stage repaired its hold               mode shift (0 against the reference)
final timing report -4.8 ps    the layout tool's delay for gate inputs     the report times in OpenROAD, as sign-off  g4pass2
in the block                   that it takes to switch together            does (record *Timing of cfr_stage
                                                                           against its sign-off*)
=============================  ==========================================  =========================================  ========

The top's synthesis now reads a model of the block's port budgets. With the block's views from
before its spare grid changed (36 um, the views of frozen4) and from after it (30 um, g4pass2), a
synthesis from scratch gave the same netlist, sha256 641c5eb8c2ac2a36 both times. The budgets take
the top's logic to the port, so a path from one copy to the next, which is wire alone in the top,
reads as missing by both budgets (-315 ps) in the synthesis report and is timed in the layout on
the block's routed views.

Changing the pin order file now changes the floorplan stage's stamp: with the top's ``clk`` pin one
pitch along, ``2_1_floorplan.inputs: inputs changed`` and ``make -n`` lists the floorplan script.

Attempts on the frozen outline
------------------------------

The layout rows are the top's, with the flow's figures up to the ECO and sign-off's timing after
it. Overflow counts the gcell edges over the derated capacity after the global route's repair,
all with free tracks unless said otherwise.

=========  ========  ============================================  ===============================
run        commit    change                                        result
=========  ========  ============================================  ===============================
frozen7    ebfb76a   budget model, block clock nets as trunks,     global route -10.3 ps, 491 edges
                     frozen outline                                over, tightest 108% at (222, 98)
frozen8    7620c52   registers of the channelizer and the ring in  global route stopped: 968% at the
                     regions, scan gates at the copies' pins       channelizer region's corner
frozen9    bf8399b   ring region and scan gates only               global route -20.4 ps, 5,050
                                                                   edges over
frozen10   2508fee   scan gates at the copies' pins only           global route -27.5 ps
frozen11   cd54b91   frozen7 again, to GDS                         route -9.0 ps, 0 markers; the ECO
                                                                   left 14 clock nets open
frozen12   9969a1c   free area 15 um into the east channel         global route -39.4 ps, crowding
                                                                   moved to (230, 85)
frozen13   e8ebb93   low trunks routed again at default width      ECO +6.0 ps, hold -1.2 ps, 0 low
                                                                   trunks
frozen14   8e138fd   power grid fix, trunks mended before repair   global route -9.5 ps (514 edges),
                                                                   sign-off timing -1.9 / -4.7 ps
frozen16   9e95d68   ECO timing of the DPD inputs shifted by 5 ps  ECO hold still -5.1 ps at one
                                                                   DPD input
frozen17   52caf86   a buffer before each short DPD register       setup -18.5 ps (each buffer 34 to
                                                                   41 ps at SS)
frozen19   e684475   a second hold pass aimed at 2 ps              no change on the DPD paths
frozen20   66b3d27   slower cells in each short DPD chain          func +4.3 / +2.9 ps, shift hold
                                                                   -4.5 ps at a scan enable
frozen21   91f07e4   scan_en with both budgets of mode shift       setup thousands of ps short
                                                                   through the clock gates, dropped
frozen22   3f5858e   scan_en with its hold budget only             func +4.3 / +2.9 ps, shift +253.5
                                                                   / +2.9 ps; slack, clocks and
                                                                   power pass at sign-off (chk1)
=========  ========  ============================================  ===============================

The runs frozen15 and frozen18 changed nothing that mattered: timing each gate's inputs one by one
in the ECO left every figure as it was, and the buffers placed at the registers' pins cost as much
setup as those that the tool placed.

The top's placement is the placer's own, as at frozen7. The channelizer stands in the east strip
beside the stage 2 copies' capture read ports, the tracker fills the column's south half, the west
half of the channel and the west strip, and the ring node and its crossing stand at the library
SRAM, north of their pins. Every guide tried made global route worse (frozen8 to frozen10), because
a region holds only the registers that carry the unit's name and keeps all other cells out of it:
the channelizer's logic, unnamed after flat synthesis, spread around the region. The column and
channel hold the shared units at a density that routes, so the block and the die stay as they were.

Congestion
----------

Global route of the closing layout counts 514 gcell edges over the derated capacity after repair,
all with free tracks, and the router's detailed route ends with 0 markers on signal nets. The
tightest place is the east end of the free area across the column at the channel's height, 110% at
(223.4, 98.0) um, where the channel's wires from the west meet the first shared units' cells. The
router leaves 21 markers between VSS via stack landings and the obstructions of reserved M6 tracks
at y = 104.74 um (signoff/pending, row ``irbis_cfr_g4.supply_markers``).

Timing at sign-off
------------------

Worst paths of the closing layout in sign-off's timing (run g4pass3; run chk1 on frozen22's equal
layout read the same), by class:

===========================  ================================================  ==========  ==========
class                        worst path                                        SS          FF
===========================  ================================================  ==========  ==========
DPD threshold inputs         dpd_thr_value[0] to u_output.thr_value[0]         +4.3 setup  +2.9 hold
                             (setup), dpd_thr_sel[2] to thr_select[2] (hold)
outputs                      u_output.dpd_data[53] to dpd_data[53]             +62.9       +54.0 hold
register to register, hold   u_channelizer.sine[0][3] to sine[0][6]            +35.7       n/a
shift, setup                 u_ring_cdc.command_storage to reads_owed          +253.5      +455.4
===========================  ================================================  ==========  ==========

Static drop
-----------

Sign-off's ir check of the top draws each copy's current, the 38.42 mW of the block's own run, at
the copy's supply pins. There the top's grid drops 1.10% on VSS (7.73 mV) at all four copies, the
worst at ``u_lane1_stage2``, against its 1%, and 0.33% on VDD. The cells of the top's own logic
drop at most 0.40% (2.79 mV, at the east strip). The copies take their current from the M9 straps
through the M8 straps and the cuts down to their M7 straps, and the largest currents in the report
flow in the M8 straps where they meet the copies. The placement estimate had read 0.04% at the
copies' pins because it joins all the pin shapes of a copy in one node, and the working check chk1
read 0.40% because its copies drew no current, so neither showed the miss. The block's own drop
is 0.54% on VDD and 0.60% on VSS. A trial on the same layout with the M9 straps twice as dense
(every 5.12 um for each net; run chk2, ``signoff run --only power,ir`` in the clone of g4pass3)
read 1.004% on VSS, so the M9 straps carry little of the drop. A second trial with the M8 straps
twice as dense as well (every 1.28 um for each net, the M9 straps with them; run chk3, a new
layout) read 0.49% on VSS, but its VDD grid was not in one piece and setup missed by 0.2 ps at a DPD
threshold input. Neither trial is in the repository. The next change is the denser M8 grid with
its VDD connection mended, best over the copies alone, where the top routes no signal.

The top's own checks
--------------------

=================================  ==================================================  =========
check                              figure                                              result
=================================  ==================================================  =========
rule report of the top             0 trunk segments below M5, 0 padding, 0 on          pass
                                   reserved tracks (343 trunk nets)
assembled rule report              0, 0, 0 over 795 trunk nets of both levels          pass
flat timing, SS                    setup -10.0 ps (DPD inputs), hold +35.0 ps, skew    open
                                   67.9 ps, port registers 30.1 ps from the mean
flat timing, FF                    setup +100.8 ps, hold +12.0 ps, skew 53.0 ps,       pass
                                   port registers 27.4 ps
top's clock report                 60.6 ps at SS                                       open
drop estimate at placement         VDD 0.89%, VSS 1.15%; at the copies' pins 0.02%     open
                                   and 0.04%, 0.56% and 0.64% with the copies' own
block wire report                  184 pins beyond 150 um, up to 378 um                report
=================================  ==================================================  =========

The flat timing counts the DPD threshold inputs' budget from the mean over all registers of the
die, 7.0 ps later than the top's own mean that sign-off uses, which is where its -10.0 ps comes
from. Its skew on ``clk`` comes from the copies: their registers spread over 62.1 ps, each block's
own skew being about 34 ps and the stage 2 copies clocked one buffer later than the balance, while
the top's registers spread over 56.4 ps. These stand open in signoff/pending.

Closing pass
------------

``g4pass3`` ran ``make signoff LEVEL=irbis_cfr_g4 THREADS=6 SIGNOFF_ARGS=--record`` in a clean
clone of commit 35cddc1 with the lock beside it: the block's layout, views, checks and whole
sign-off, then the top's layout, the checks across the levels and the top's whole sign-off, in
87 minutes together. The sign-off does not give the memory of its processes in this version. The
top's final DEF is byte for byte that of frozen22 in the engineers' build, and CI's build of
commit cc58475 read the same figures, so the layout repeats exactly on six threads.

=================  ====================================================================
level              verdict
=================  ====================================================================
cfr_stage          SIGNOFF PASS, 27 checks passed; setup +22.8 ps at SS, hold +4.7 ps at FF,
                   drop 0.54% and 0.60%, 38.42 mW, mutants 27 of 30 and 19 of 20
irbis_cfr_g4       SIGNOFF FAIL, 28 checks passed, ir failed (1.10% on VSS at the copies);
                   setup +4.3 ps at SS and hold +2.9 ps at FF in both modes, 169.0 mW with
                   the copies, die 71,850.8 um2, DRC 0 markers judged, coverage 98.52% of
                   lines and 96.76% of branches, mutants 26 of 30 and 19 of 20
=================  ====================================================================

The top's own checks ran on the same layout in that sequence: the floorplan check (61.97% over the
whole die, 16 chains with 38,064 flops, 12 block chains each passed once), the spare report (40
groups, 520 cells), the SLVT share (19.7% of 195,682 cells over all levels), the rule reports, the
flat timing, the block wire report, both equivalence jobs (EQUIVALENT, paired and free), the scan
shift simulation of all 16 chains (0 mismatches), the reset check (0 unknown in 4,725 edges) and
the views check (the cell name ``irbis_cfr_g4`` only, 214 pins equal to ``irbis_cfr``'s). The
placement's drop estimate and the flat timing at SS failed, as listed above.
