Runs
====

Each row is a run that decided something. Figures are at the slow corner (SS, 5% OCV, 20 ps
uncertainty) for setup and at the fast corner for hold, in ps. Runs before ``route1`` were made
in engineers' build folders from the commit named; ``route1`` and ``signoff1`` were made from a
clean clone by ``make back-end`` and ``signoff run``.

=========  ========  =============  =======  =========  =====  ========  ============  =========
run        commit    stage reached  WNS      TNS        hold   overflow  DRC           area um2
=========  ========  =============  =======  =========  =====  ========  ============  =========
synth1     52ced23   synthesis      -44 est  n/a        n/a    n/a       n/a           40,092
synth2     52ced23   synthesis      -46 est  n/a        n/a    n/a       n/a           31,838
place1     f23e474   placement      -123.0   -54,800    n/a    n/a       n/a           22,214
route0     f23e474   global route   +0.1     0          +8.0   11 (0)    stopped       n/a
route1     2da560c   GDS            +18.8    0          +3.9   7 (0)     0 (29,082)    23,620
signoff1   2da560c   whole run      +18.8    0          +3.9   n/a       0             23,620
part2      ea3e5c2   checks         n/a      n/a        n/a    n/a       n/a           25,202
route2     ea3e5c2   GDS            +14.2    0          +2.7   9 (0)     0 (29,567)    25,202
route3     14b3017   GDS            +9.0     0          +4.8   16 (0)    0 (0)         25,139
signoff3   14b3017   whole run      +5.1     0          +6.5   n/a       0             25,139
route4     3f9736a   GDS            +16.3    0          +2.9   9 (0)     0 (0)         25,241
signoff4   3f9736a   whole run      +13.4    0          +5.8   n/a       0             25,241
=========  ========  =============  =======  =========  =====  ========  ============  =========

Areas are standard-cell area without the macros. Overflow counts gcell edges over the derated
capacity, with the edges that ran out of tracks in brackets. DRC is the router's count on signal
nets, with the markers between supply wires and blockages in brackets.

synth1 and synth2: size
-----------------------

The first synthesis of the full RTL at GENERATORS = 4 gave 167,426 cells (35,668 flip-flops,
33,965 inverters, 29 SRAMs), twice the estimate of 84,000. Each added generator grew the netlist
by about 4,800 cells (4,823 at 52ced23), of which about 4,200 are the generator itself and the
rest its share of the allocator and combiner, so GENERATORS = 2 (synth2) gives 128,840 cells,
the nearest to the estimate within the accepted range of 2 to 5. The rest of the excess is the
peak detector (about 8,600 cells per lane and stage at 52ced23, 9,630 at the frozen RTL), the
tracker (about 18,000 cells, 19,900 at the frozen RTL) and an inverter behind about half of the
flip-flops (48%), because the kit's scan flip-flop has only an inverted output and the registers
keep their polarity for the equivalence checks. The sizes by unit are in runs/synthesis.rst. The
areas of synth1 and synth2 in the table above are the synthesis reports' figures, which include
the SRAMs.

place1: placed timing
---------------------

The first placement missed by 123 ps before any timing repair. The worst paths were inside
units: a combiner's subtract and saturate, the reciprocal square root and error products of the
peak detector, the tracker's budget compare, the channelizer's squares and the builder's scale.
Each multiply formed half its partial products and their whole carry-propagate add in one
cycle::

    u_lane1_stage2.u_peak.u_offset[9] -> ... FAx1 ... -> y1_high[20]   736.2 arrival, 635.0 required, -101.2

The channelizer, tracker and builder were re-pipelined (commits 139e2cf to 6fa9c61), and the
peak detector's multiplies were split into carry-save rows and two-part adds (8b2b4b3). The
re-pipelined RTL has not been placed yet. In route1 the clock stage's timing repair closed the
older RTL without these changes.

route0: no pin access on the SRAMs
----------------------------------

Detailed routing stopped at once with DRT-0073: 2,535 SRAM pins had no access point. The
floorplan set macro locations snapped to rows, and the row height is not a multiple of the
48 nm M4 pitch, so the SRAMs' M4 pins lay off the tracks. The floorplan now places them with
``place_macro`` (2da560c).

route1: first full layout
-------------------------

From a clean clone at 2da560c, ``make back-end`` took 2 min 46 s on 8 threads to GDS::

    4_cts     setup WNS 13.4, hold 5.5, scan links between leaves 19,971 before the reorder, 1,806 after
    5_1_grt   setup WNS 11.9, hold 5.7, 7 edges over derated capacity, 0 short of tracks
    5_2_route DRC 0, antennas 0, markers between supplies and blockages 29,082
    6_final   setup WNS 18.8, TNS 0, hold 3.9; slew, capacitance and fanout violations 0 0 0
    rule report: trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0

Clock skew on ``clk`` is 46.9 ps slow and 26.5 ps fast, the port registers lie within 16.9 ps of
the mean arrival, and the SLVT share is 16.8%. The 29,082 markers are M6 via landings of the
power grid against the reserved-track blockages and VDD to VSS spacing on M8, which the router
does not count on signal nets but a fresh check does. They are open.

signoff1: first whole sign-off
------------------------------

See runs/signoff1.rst.

route2: frozen RTL, no scan reorder
-----------------------------------

signoff1 found two registers of route1's netlist whose next state differed from the synthesized
netlist, and the workload failed on it. The only step that reconnected functional pins was the
scan chain reorder after the clock tree, so it was removed (ea3e5c2). From a clean clone at
ea3e5c2, with the re-pipelined peak detector, ``make back-end`` took 3 min 23 s::

    synthesis 137,209 cells, 32,736 flip-flops
    4_cts     setup WNS 13.7, hold 5.3
    5_1_grt   setup WNS 14.3, hold 6.3, 9 edges over derated capacity, 0 short of tracks
    5_2_route DRC 0, antennas 0, hold -1.9, markers between supplies and blockages 29,567
    6_final   after the ECO stage: setup WNS 14.2, TNS 0, hold 2.7; no slew, capacitance or fanout miss
    rule report: trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0

Without the reorder the chains link across clock leaves, and the cell count rose from 143,859
to 159,312, most of it hold buffers. Skew on ``clk`` is 28.7 ps slow and 22.6 ps fast, and the
SLVT share 11.7%. The sign-off command's equivalence check then passed on this netlist (7 of 7 items), and run
part2 (``--only gatesim,power,ir,electrical,crossings,routing``) passed gatesim, power
(146.1 mW, an estimate because the SRAMs' power is the stated 2, 3 and 5 mW), static drop
(0.73%, fed at the M9 pin shapes) and routing. Still open there: a scan chain that ends on the
core reset synchronizer's first stage, and 14 slew misses on the ``scan_en`` net.

Mutants
-------

The first mutant run could not start: with no mutant on, the workload failed on the RTL as the
sign-off tools read it, 9,572 samples off by 1 or 2 LSB. Substituting the reader's version of
each unit into the Verilator bench found the pulse builder, and a probe showed its center gain
at 5,000 where 15,000 was right: the library's read-modify-write, a variable part-select write
in a combinational block, lost the other carriers of the word in that reader. Constant lanes
fixed it (ccf6e10). The next runs caught 24 and then 25 of 30 mutants over all modules (26
needed) and 18 of 20 in control logic (14 needed). New scenarios then caught three more (2dc914a):
isolated peaks whose product lies just under a rounding edge of the peak detector, a LAST_ERR
read of a large stage 2 cancellation, and ring resets with a write in the command FIFO's first
entry. The count is 27 of 30 and 19 of 20 (signoff4).

Run ``signoff_mut`` repeated the design, bench, coverage and mutants checks at 21ace28, whose
RTL and testbench are those of signoff4, with ``--only design,bench,coverage,mutants -j 4``. All
four checks passed in 688 s, and the count is unchanged at 27 of 30 and 19 of 20, with one
mutant proved equivalent. The same four mutants survive, and none of them changes a port:

======  ============================================  =============================================
mutant  change                                        why the bench cannot see it
======  ============================================  =============================================
1       ``read_late`` stuck at 1 in the enable of     The gate stays open, so the capture's clock
        the L1 capture's clock gate                   runs while it is idle. Only power changes.
9       ``ring_request_held[0]`` stuck at 1 in the    The core acknowledges a ring reset at the
        ring FIFOs                                    edge that clears its pointers, two cycles
                                                      early. The exchange still ends inside the
                                                      shortest ring reset, and the ring side
                                                      resumes at the same ring edge.
24      ``read_source`` stuck at 0 in the read        Every pong read also reads the ping bank,
        enable of the L3 capture's ping SRAM          whose data is never selected. A write in the
                                                      same cycle still takes the port.
99      ``response_full`` stuck at 0 in the ring      The ring node pops every response in the
        FIFOs                                         cycle in which it is seen, so the response
                                                      FIFO never fills and the flag never rises.
======  ============================================  =============================================

Mutants 1, 9 and 24 could be seen only by assertions on signals inside the design, such as the
capture's gate enable, the SRAM read enable and the core's acknowledge. The sign-off command's
design check fails a bench that refers to a signal inside ``dut`` or binds a checker into a
module (item ``bench/inside``). A trial bench with one hierarchical reference and one ``bind``
failed that item with both places listed, and neither was kept. The mutant build also flattens
the design, and its netlist names the SRAM macros, the clock gate cells and some wide registers,
but none of the enables, pointers or flags above, so a reference to them would not compile
there. Mutant 99 would survive an assertion of the FIFO's occupancy bound as well, because the
bound holds with the flag stuck at 0.

Two probes were run on a scratch copy of the RTL and bench outside the repository, in Verilator.
An assertion that every capture's gate enable is low from 16 cycles after a core reset until
the next strobe held in all ten runs on the RTL, and failed in all ten with the gate held open.
With mutant 9 applied, the core's acknowledge rose 1.356 ns early in 37 of its 38 rises in
``reset_ring`` (the other one waits for the core's own reset at the start), and the ring side
left its reset at the same ring edges as without it in ``reset_ring``, ``reset_both`` and
``reset_core``.

No rule was added where the specification is silent. It states that the clock gates stop the
captures while they are idle and that each gate's enable includes the reset, but it does not
define when a capture is idle, beyond the plain case of a capture after a core reset and before
any strobe. It does not require a capture bank to be read only when its data is used. For the
reset exchange it states that a side clears its pointers only after the peer has acknowledged,
and the two-cycle lead of the core's acknowledge over its own pointer clear is given in the RTL
alone, as margin on the crossing paths. The mutants check sets aside a power-saving enable or a
read that no output uses once its proof finishes, and on this design the proof did not finish
for mutants 1 and 24.

route3: scan ends, scan_en tree and supply markers
-------------------------------------------------

Three faults of route2 were traced to the flow. The chain-end check in the stitching matched
only bare register names, and synthesis adds a suffix (``stage1$_DFF_P_``), so chain 6 still
ended on the core reset synchronizer. The functional constraints hold ``scan_en`` at 0, so the
layout sessions saw no slew on its net and left 14 pins over the limit. They now drop that case
analysis, and repair aims 10% below the slew and load limits. The router's 29,567 markers were
real rules of the technology: M8 straps 1.0 um wide need 1.0 um to a long neighbour (131
markers), and the two-row via stacks left M6 landings 46 nm from the reserved tracks, where
72 nm is needed for a wide shape (29,436). With 0.48 um M8 straps and one row of cuts both
counts are 0. From a clean clone at 14b3017, ``make back-end`` took 3 min 8 s::

    5_1_grt   setup WNS 6.9, hold 6.4, 16 edges over derated capacity, 0 short of tracks
    5_2_route DRC 0, antennas 0, markers between supplies and blockages 0
    6_final   setup WNS 9.0, TNS 0, hold 4.8; 158,418 cells, SLVT 14.4%

signoff3: whole run on route3
-----------------------------

``signoff run signoff/irbis_cfr.toml -j 4`` on route3 took 69 minutes, with other work on the
machine. It passed size, structure, design, bench, grid, coverage, equiv, lvs, placement,
parasitics, slack (36 of 36), corners, rtl, power (146.1 mW), ir (0.74% on VDD, 0.75% on VSS),
exceptions, constrained, clocks, sdc, macros, gatesim, routing, drc and goals. The crossings and
electrical checks failed only because their pending rows no longer matched a failure, and the
rows were removed. Mutants stayed open at 25 of 30, and record failed for want of
runs/signoff.csv. Setup and hold slack by mode and corner, in ps::

    mode   corner  setup   hold   worst setup path
    func   SS       +5.1  +17.9   dpd_thr_value[3] to u_output.thr_value[3]
    func   TT      +71.8  +11.0   dpd_thr_value[15] to u_output.thr_value[15]
    func   FF     +105.3   +6.5   dpd_thr_value[8] to u_output.thr_value[8]
    shift  SS     +281.9  +17.9   u_ring_cdc.command_storage[1][44] to u_ring_cdc.reads_owed[2]
    shift  TT     +398.1  +11.0   (the same)
    shift  FF     +460.8   +6.5   (the same)

The worst hold path at every corner is ``dpd_thr_sel[3]`` to ``u_output.thr_select[3]``.

route4: scan outputs gated by scan_en
-------------------------------------

The four-state reset check on route3's netlist found ``scan_out[5]``, ``[7]`` and ``[9]``
unknown after reset: the last flop of those chains has no reset, and in functional operation
its output went straight to the pin, where the RTL ties it low. The stitching now ends each
chain in an AND2 with ``scan_en`` (76b3d05). The reset check and the scan shift simulation then
passed on the routed netlist, with 16 chains of 2,146 or 2,147 flops on ``clk`` and 539 on
``ring_clk``::

    5_1_grt   setup WNS 8.4, hold 4.8, 9 edges over derated capacity, 0 short of tracks
    5_2_route DRC 0, antennas 0, hold -3.1, markers between supplies and blockages 0
    6_final   after the ECO stage: setup WNS 16.3, TNS 0, hold 2.9; 159,250 cells, SLVT 12.4%
    clock     skew on clk 25.4 / 25.3 / 25.7 ps at SS / TT / FF, port registers within 15.3 ps
    rules     trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0

signoff4: whole sign-off of route4
----------------------------------

``make signoff`` from a clean clone at 3f9736a ended with SIGNOFF PASS, 27 checks passed and
none failed, and wrote runs/signoff.csv. See runs/signoff4.rst.
