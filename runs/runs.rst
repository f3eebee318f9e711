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
views1     da72376   views          +16.3    0          +2.9   n/a       n/a           25,241
route5     4ce34b2   GDS            +12.7    0          +7.6   8 (0)     0 (0)         25,218
slack5     4ce34b2   slack check    +15.6    0          +8.2   n/a       n/a           25,218
signoff5   9c6fcae   whole run      +15.6    0          +8.2   n/a       0             25,218
release1   a966926   release run    +15.6    0          +8.2   n/a       0             25,218
power1     5fea107   power check    n/a      n/a        n/a    n/a       n/a           25,218
views2     2e93870   views          +12.7    0          +7.6   n/a       n/a           25,218
dev3       7490900   slack, power   +19.5    0          +7.9   n/a       n/a           24,410
route6     edfd0ad   GDS            +17.9    0          +11.1  12 (0)    0 (0)         24,197
signoff6   edfd0ad   whole run      +23.5    0          +9.6   n/a       0             24,197
release2   054ce60   release run    +23.5    0          +9.6   n/a       0             24,197
rebuild11  a5ad7ab   GDS, views     +17.9    0          +11.1  12 (0)    0 (0)         24,197
rebuild10  5fea107   GDS, views     +12.7    0          +7.6   8 (0)     0 (0)         25,218
dev1       fb767fc   slack, power   +11.7    0          +4.0   n/a       n/a           24,341
high1      f7a6b19   slack, power   +18.9    0          +9.5   n/a       n/a           24,041
gate1      9403d51   slack, power   +17.9    0          +1.8   n/a       n/a           23,769
inset1     9403d51   slack          +10.8    0          +11.1  n/a       n/a           23,804
dev2       44f2b38   slack, power   +14.1    0          +9.2   n/a       n/a           23,848
signoff7   65e152a   whole run      +14.1    0          +9.2   n/a       0             23,848
metaleco2  65e152a   ECO groups     +14.1    0          +9.2   n/a       0             23,848
dev4       60c9529   slack          +15.6    0          +10.1  n/a       n/a           23,855
signoff8   60c9529   whole run      +15.6    0          +10.1  n/a       0             23,855
rebuild12  60c9529   GDS, views     +16.3    0          +11.1  16 (0)    0 (0)         23,855
release3   ff203e1   release run    +15.6    0          +10.1  n/a       0             23,855
metaleco3  60c9529   ECO groups     +15.6    0          +10.1  n/a       0             23,855
metaleco4  60c9529   ECO groups     +15.6    0          +10.1  n/a       n/a           23,855
metaleco5  e912e67   ECO stage      +16.3    0          +11.1  n/a       0 (0)         23,855
metaleco7  e912e67   ECO stage      n/a      n/a        n/a    n/a       stopped       23,855
zero1      5ebef63   ECO stage      -70.8    n/a        n/a    n/a       0 (0)         23,855
zero2      5ebef63   ECO stage      -61.1    n/a        n/a    n/a       0 (0)         23,855
zero3      5ebef63   ECO stage      -31.6    n/a        n/a    n/a       0 (0)         23,855
dev13      6060916   slack, logic   -35.8    -58.5      +10.1  n/a       n/a           23,855
zero4      5ebef63   ECO stage      -0.8     n/a        -18.4  n/a       0 (0)         23,855
zero5      1fc2e29   ECO stage      +26.5    0          n/a    n/a       0 (0)         23,855
dev14      1fc2e29   slack, logic   +16.9    0          +10.1  n/a       n/a           23,855
ci13       6060916   CI             n/a      n/a        n/a    n/a       n/a           n/a
signoff9   8066a51   whole run      +16.9    0          +10.1  n/a       0             23,855
rebuild13  8066a51   GDS, views     +16.3    0          +11.1  n/a       0 (0)         23,855
ci14       0c8fe7f   CI             n/a      n/a        n/a    n/a       n/a           n/a
release4   2012034   release run    +16.9    0          +10.1  n/a       0             23,855
rebuild14  8066a51   GDS, views     +16.3    0          +11.1  n/a       0 (0)         23,855
g4stage1   3427b7a   GDS, block     +20.0    0          +12.6  2 (0)     0 (0)         5,023
g4top1     3427b7a   GDS, top       +14.4    0          -3.9   114 (0)   0 (0)         10,495
g4pass1b   3427b7a   whole run      +21.9    0          +12.4  n/a       0             5,023
g4pass1t   3427b7a   whole run      +11.4    0          -11.5  n/a       15            10,495
frozen1    17c43eb   global route   -83.5    n/a        n/a    8,687     stopped       n/a
frozen4    e4cb31d   GDS, top       -9.2     -48.2      +6.6   1,303     0 (18)        n/a
frozen5    338be00   global route   -15.3    n/a        n/a    n/a       stopped       n/a
frozen6    d0e80ba   ECO            -56.6    -3,913     -7.3   838 (0)   stopped       n/a
g4stage2   2aac268   GDS, block     +20.0    0          +12.0  0 (0)     0 (0)         5,020
g4top2     2aac268   GDS, top       +4.4     0          +5.7   9 (0)     0 (0)         10,622
g4pass2b   2aac268   whole run      +22.8    0          +4.7   n/a       0             5,020
g4pass2t   2aac268   whole run      +6.0     0          +3.4   n/a       0             10,622
frozen7    ebfb76a   global route   -10.3    -75.3      +1.2   491 (0)   n/a           n/a
frozen8    7620c52   global route   n/a      n/a        n/a    968%      stopped       n/a
frozen9    bf8399b   global route   -20.4    -168.7     +10.1  5,050     stopped       n/a
frozen10   2508fee   global route   -27.5    -955.7     +10.2  n/a       stopped       n/a
frozen11   cd54b91   ECO            -9.0     -12.4      +2.0   491 (0)   14 open nets  n/a
frozen12   9969a1c   global route   -39.4    -3,630.9   +10.1  586 (0)   stopped       n/a
frozen14   8e138fd   GDS, top       -1.9     -1.9       -4.7   514 (0)   0 (21)        10,958
frozen20   66b3d27   GDS, top       +4.3     0          +2.9   514 (0)   0 (21)        10,958
frozen22   3f5858e   GDS, top       +4.3     0          +2.9   514 (0)   0 (21)        10,958
g4pass3b   35cddc1   whole run      +22.8    0          +4.7   n/a       0             5,020
g4pass3t   35cddc1   whole run      +4.3     0          +2.9   n/a       0             10,958
track1     5b54522   slack, power   +15.0    0          +9.5   n/a       n/a           24,237
slvt1      5b54522   own checks     n/a      n/a        n/a    n/a       n/a           24,237
g4trk1     8844a70   GDS, top       -8.7     -63.8      +6.5   534 (0)   0 (21)        11,444
ci15       384eb38   CI             n/a      n/a        n/a    n/a       n/a           n/a
signoff10  df4b772   whole run      +18.7    0          +9.2   n/a       0             24,059
rebuild15  df4b772   GDS, views     +17.6    0          +10.9  34 (0)    0 (0)         24,059
release5   ce23943   release run    +18.7    0          +9.2   n/a       0             24,059
ci16       ce23943   CI             n/a      n/a        n/a    n/a       n/a           n/a
g4trk2     c3006fa   global route   -23.3    -938.5     +10.0  n/a       stopped       n/a
g4trk3     c3006fa   GDS, top       -1.0     n/a        +0.6   n/a       0             n/a
g4trk4     c3006fa   GDS, top       +6.9     0          +0.4   608 (0)   0 (21)        11,451
g4trk5     c3006fa   GDS, top       -3.8     n/a        +5.4   n/a       n/a           n/a
g4trk6     c3006fa   GDS, top       -4.1     n/a        +0.9   n/a       n/a           n/a
g4close1   dc98e9f   GDS, top       +2.5     0          +4.3   1154 (0)  0 (21)        11,490
g4trk7     3c97e5f   global route   -23.1    -2,591.8   +10.0  443 (0)   stopped       n/a
ci17       2dff1ef   CI             n/a      n/a        n/a    n/a       n/a           n/a
g4pass4b   2dff1ef   whole run      +22.8    0          +4.7   n/a       0             5,020
g4pass4t   2dff1ef   whole run      +2.5     0          +4.3   n/a       0             11,490
g4skew1    e4e8904   GDS, top       +0.6     0          +10.7  598 (0)   0 (21)        11,424
g4skew2    e4e8904   GDS, top       +4.0     0          +9.7   n/a       0 (21)        n/a
g4skew3    e4e8904   GDS, top       -5.3     n/a        n/a    n/a       n/a           n/a
g4skew4    e4e8904   global route   -21.0    -880.3     +10.0  n/a       stopped       n/a
g4skew5    e4e8904   global route   -21.0    -880.3     +10.0  n/a       stopped       n/a
g4skew6    e4e8904   GDS, top       +4.0     n/a        +9.7   n/a       n/a           n/a
g4skew7    e4e8904   ECO            n/a      n/a        n/a    n/a       n/a           n/a
g4skew8    75b5a6a   GDS, top       +7.0     0          +9.7   315 (0)   0 (21)        11,397
g4skew9    e4e8904   GDS, top       +1.5     n/a        n/a    n/a       n/a           n/a
g4skew10   75b5a6a   GDS, top       +7.6     0          +9.7   315 (0)   0 (21)        11,397
cfr15      75b5a6a   GDS            +17.6    0          +10.9  34 (0)    0 (0)         24,059
g4skew11   75b5a6a   global route   -21.0    -805.3     +10.0  n/a       stopped       n/a
g4skew12   75b5a6a   global route   -21.0    -805.3     +10.0  n/a       stopped       n/a
g4skew13   75b5a6a   GDS, top       +7.0     0          +9.7   315 (0)   0 (21)        11,397
g4skew14   75b5a6a   GDS, top       +7.7     0          +9.6   315 (0)   0 (21)        11,397
g4skew15   75b5a6a   GDS, top       +7.7     0          +9.6   315 (0)   0 (21)        11,397
g4pass5b   75b5a6a   whole run      +22.8    0          +4.7   n/a       0             5,020
ci18       c30afdd   CI             n/a      n/a        n/a    n/a       n/a           n/a
g4pass6b   c30afdd   whole run      +22.8    0          +4.7   n/a       0             5,020
g4pass6t   c30afdd   whole run      +7.7     0          +9.6   n/a       0             11,397
=========  ========  =============  =======  =========  =====  ========  ============  =========

Areas are standard-cell area without the macros. Overflow counts gcell edges over the derated
capacity, with the edges that ran out of tracks in brackets. DRC is the router's count on signal
nets, with the markers between supply wires and blockages in brackets.

Runs of irbis_cfr_g4
--------------------

The rows from ``g4stage1`` on are the derivative's, each level in a row of its own: ``b`` is the
block ``cfr_stage`` and ``t`` the top ``irbis_cfr_g4``, whose area is its own cells alone. Setup
and hold of a top's GDS row are the flow's, with the blocks timed by their views. The first pass
and its sign-off runs are in runs/irbis_cfr_g4_pass1.rst, the frozen outline's attempts and the
second pass in runs/irbis_cfr_g4_frozen.rst, the closure on the frozen outline (frozen7 to
frozen22 and the closing pass g4pass3) in runs/irbis_cfr_g4_closure.rst, and the rule report of the
assembled die in runs/g4_assembled_rules.rst. From frozen14 on, a top's setup and hold are those of
the final timing report, which times as sign-off does.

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
sign-off tools read it, 9,572 samples off by 1 or 2 LSB. The library's read-modify-write of a
variable part-select in a combinational block lost the other carriers of the word in the pulse
builder, and constant lanes fixed it (ccf6e10). New scenarios then raised the count from 25 to
27 of 30 over all modules (26 needed) and from 18 to 19 of 20 in control logic (14 needed)
(2dc914a). Run ``signoff_mut`` repeated the design, bench, coverage and mutants checks at
21ace28 with ``--only design,bench,coverage,mutants -j 4`` and got the same count in 688 s.

Four mutants survive the sign-off bench, and none of them changes a port. That bench may not
refer to a signal inside the design (item ``bench/inside`` of the design check), so each one is
now caught by a unit testbench in tb/unit/ that drives its unit directly and checks the unit's
internal signals. ``make unit-tests`` runs both benches in about 2 s, and ``make test`` runs it.
The benches are outside the sign-off bench and design.json, so the sign-off count stays at 27 of
30 and 19 of 20.

======  ============================  =============================  ==============================
mutant  change                        why the sign-off bench misses  unit check that fails
======  ============================  =============================  ==============================
1       ``read_late`` stuck at 1 in   The capture's clock runs       capture_tb, GATE OPEN WHILE
        the enable of the L1          while it is idle. Only power   IDLE: the enable is low while
        capture's clock gate          changes.                       the capture is idle
9       ``ring_request_held[0]``      The core acknowledges a ring   ring_cdc_tb, ACKNOWLEDGE
        stuck at 1 in the ring FIFOs  reset at the edge that clears  BEFORE CLEAR: a side's
                                      its pointers, two cycles       pointers are cleared at an
                                      early, and the exchange still  edge before the one that
                                      ends in the shortest ring      raises its acknowledge
                                      reset.
24      ``read_source`` stuck at 0    Every pong read also reads     capture_tb, BANK READ UNUSED:
        in the read enable of the L3  the ping bank, whose data is   a bank is read only in the
        capture's ping SRAM           never selected.                cycle after a read of that
                                                                     bank
99      ``response_full`` stuck at 0  The ring node pops every       ring_cdc_tb, RESPONSE FULL:
        in the ring FIFOs             response as soon as it is      with the ring side's pops
                                      seen, so the FIFO never        stopped, the flag rises with
                                      fills.                         the eighth entry
======  ============================  =============================  ==============================

The specification is silent on part of what these checks ask, and the benches take the
following rules, none of which contradicts it:

- The clock gates stop the captures while they are idle, but idle is not defined. The bench
  takes a capture as idle when no carrier is pending, no window is filling, and no strobe, read
  or release came in that cycle or the two before it, because a read's data reaches the SRAM
  wrapper's register two cycles after the registered address. In reset the enable must be high.
- No rule says that a bank is read only when its data is used. The bench asks it as a user of a
  single-ported SRAM would, and also that every read enables its own bank.
- A side clears its own pointers only after the peer has acknowledged that it has stopped, and
  either reset empties both FIFOs, but no lead of the acknowledging side's pointer clear over its
  acknowledge is given. The bench asks for one edge, the least that keeps the order when both
  cross on paths bounded to one core period, as the functional constraints bound them. The RTL
  gives two edges on the core side and one on the ring side. The bench also checks that a side
  clears pointers only while the peer is stopped, and in its own reset only once the peer's
  acknowledge is high, and that no entry outlives a reset.
- The eight-entry FIFOs are checked as any FIFO: full at exactly eight entries while the reader
  is stopped, no push taken while full, none lost while there is room, and the data in order.

``make unit-tests-mutants`` at 398ad4b ran both benches on the RTL, which passed, and then
``tests/cases/unit_mutants/unit_mutants.sh``. The script copies rtl/ under build/unit_mutants/,
applies one change as the sign-off run's mutants.csv gives it, refuses a change that alters
another number of lines, and runs the unit's bench on the copy, which must fail with the
check's message. All four were caught, in 9 s for the whole target. The first failing lines::

    mutant 1:  GATE OPEN WHILE IDLE: gate_enable high while the capture is idle at cycle 28
    mutant 9:  ACKNOWLEDGE BEFORE CLEAR: the core acknowledged before an edge had cleared its
               pointers at 1211.247 ns
    mutant 24: BANK READ UNUSED: ping bank read with no read of it at cycle 878
    mutant 99: RESPONSE FULL: response_full 0 with 8 entries at 865.467 ns
               RESPONSE ACCEPTED WHILE FULL: response 51400000 accepted with 8 entries at 865.467 ns

The sign-off mutants check was not repeated, since nothing that it reads changed, and
``--only design,bench`` passed at 398ad4b. The checks name internal signals, so a rename in the
RTL stops a bench at compile time, which fails the target.

route3: scan ends, scan_en tree and supply markers
--------------------------------------------------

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

views1: hand-off views
----------------------

``make back-end`` at 21ace28 rebuilt the layout of route4 (the same DEF), and ``make views`` at
da72376 wrote its views in 80 s. The abstract leaves every reserved M6 and M7 track open, which a
stock abstract does not, and a trial top level routes across it on both layers and reaches its
pins once its obstructions carry the minimum width as design rule width. The timing models agree
with the routed block within 0.3 ps at 12 ports and three corners when the top keeps its 5%
derates. See runs/views.rst.

route5: committed pin order and fixed outline
---------------------------------------------

The outline is now a number in the floorplan settings (346.680 by 173.340 um, the outline that
the utilization search gave at the RTL freeze), and every signal pin is placed from the committed
pin order in constraints/irbis_cfr.pins. The west and east groups keep the positions that the
pin placer had chosen in route4, so only the south edge changed: its 63 pins had been spread by
the placer in no order (scan outputs among the ring data, ``scan_in[0:5]`` and ``[6:9]`` at the
two ends of the region), and they now stand in groups. The floorplan report is unchanged
(utilization 62.21%). From ``make back-end THREADS=8`` at 4ce34b2, in 3 min 57 s:

===========================  ==================  ==================
figure                       route4              route5
===========================  ==================  ==================
setup WNS after the tree     +15.5               +5.2
setup WNS at global route    +8.4                +12.2
hold WNS at detailed route   -3.1                -4.1
final setup WNS              +16.3               +12.7
final hold WNS               +2.9                +7.6
cells                        159,250             159,955
SLVT share                   12.4%               11.3%
clk skew SS / TT / FF        25.4 / 25.3 / 25.7  31.4 / 23.2 / 19.2
===========================  ==================  ==================

The floorplan check now holds each placed pin to the file, and it fails on route4's placement,
whose south pins differ (``FAIL  214 signal pins where constraints/irbis_cfr.pins puts them
{scan_in[0] (south M5 129.996 wanted, ...)}``).

slack5: sign-off slack of route5
--------------------------------

``signoff run signoff/irbis_cfr.toml --only slack -j 4`` on route5 passed 36 of 36 items in
13 min, with setup +15.6 ps and hold +8.2 ps against +13.4 and +5.8 in signoff4, so the new pin
order gives no margin away. By mode and corner, in ps:

=====  ======  ======  =====
mode   corner  setup   hold
=====  ======  ======  =====
func   SS      +15.6   +26.3
func   TT      +79.9   +14.3
func   FF      +111.1  +8.2
shift  SS      +283.7  +26.3
shift  TT      +399.1  +14.3
shift  FF      +461.4  +8.2
=====  ======  ======  =====

faults1: the project's checks on planted faults
-----------------------------------------------

Each of the project's own checks was run on a clean input and on a copy with a planted fault,
by ``tests/cases/check_faults/run_faults.sh``: 11 of 12 copies failed for the planted reason.
A reset cut on one register alone passed the reset check, because no single core register's
reset is visible at the outputs that it watches. See runs/check_faults.rst.

signoff5: whole sign-off of route5
----------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone at 9c6fcae, with the locked limits
beside it, ended with SIGNOFF PASS, 28 checks passed (the lock check among them) and none
failed, and wrote runs/signoff.csv. The die area goal (at most 60,100 um2) is met at
60,093.5 um2. The worst paths and what limits them are in runs/signoff5.rst.

release1: release bars on route5
--------------------------------

``signoff run signoff/irbis_cfr.toml -j 4 --release`` ran at a966926, which adds signoff5's
runs/signoff.csv to 9c6fcae, in the clone of signoff5 on its layout. It took 73 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irbis_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of signoff5. This is the run of release 1.0 (doc/release_1.0.rst).

power1: power by cell group
---------------------------

The power check alone on the rebuilt layout of release 1.0 gave 145.92 mW, as in signoff5. The
split by cell group, which chose the measures of release 1.1, is in runs/power1.rst.

views2: shift models and release compare
----------------------------------------

``make views THREADS=4`` at 2e93870 on the route5 layout of release 1.0 wrote the timing models
of mode shift at the three corners, which agree with the routed block within 0.8 ps at the scan
ports, and compared the abstract and pin table with those of release 1.0 (no difference). The
functional models and every other view of release 1.0 came out byte for byte the same. A pin
moved by one track in a copy of the abstract fails the compare. See runs/views.rst.

dev3: the scan reorder alone
----------------------------

The layout of 7490900, with the scan chains regrouped by clock leaf and the higher repair
margins but no clock gating, had 149,879 cells and 24,410.0 um2. The sign-off slack, clock and
power checks alone (``--only slack,clocks,power``) gave setup +19.5 ps at SS, hold +7.9 ps at FF
on ``dpd_thr_value[12]``, under the release's +8.0 ps, clock skew 33.0 ps and 145.52 mW. The ECO's
hold target was raised to +11 ps for it (5cae319).

route6 and signoff6: release 1.1
--------------------------------

route6 is the layout that ``make back-end`` builds at edfd0ad: the scan chains by clock leaf,
clock gates from synthesis, the DPD threshold registers at their pins and the ECO's trunk
reroute. Its run time from synthesis to GDS was 3 min 50 s on 8 threads. signoff6 is the whole
sign-off run of release 1.1 on it, with SIGNOFF PASS and every goal of the release met but the
placed cell count, which is not a sign-off goal. See runs/signoff6.rst.

release2: release bars on route6
--------------------------------

``signoff run signoff/irbis_cfr.toml -j 4 --release`` ran at 054ce60, which adds signoff6's
runs/signoff.csv to edfd0ad, in the clone of signoff6 on its layout. It took 74 minutes::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irbis_cfr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of signoff6. This is the run of release 1.1 (doc/release_1.1.rst).

rebuild11 and rebuild10: releases from their commits
----------------------------------------------------

``make release-build RELEASE=1.1 THREADS=4`` built release 1.1 from a5ad7ab in a work tree under
``build/releases/`` in 8 min 47 s, and ``RELEASE=1.0`` built release 1.0 from 5fea107 in
6 min 12 s. Each gave the placed cells, standard-cell area and final report slack of its sign-off
layout (route6 and route5), and release 1.0 gave the routed database of route5 byte for byte.
See runs/rebuild.rst.

Release 1.2: spares, revision field and the port window
-------------------------------------------------------

dev1 built the metal revision field alone at the default synthesis effort: the perturbed
netlist gave 147,169 placed cells, 24,341 um2 and 141.8 mW, and setup and hold both fell on the
DPD threshold inputs. high1 synthesized at high effort (143,276 cells, 24,041 um2, 142.15 mW),
and gate1 added clock gates inside the RTL-gated units (234 gates, 141,123 cells, 140.53 mW), but
the threshold inputs' hold fell to +1.8 ps: the mean clock arrival that their budget counts from
now passes more clock gates, and the port registers sat 19 ps from it at SS in the flow's clock
report against 8 ps in high1. inset1 stood the threshold registers 30 um in from their pins
(hold +11.1 ps, setup +10.8 ps), and dev2 added the spares and a higher price of slack in every
setup repair (``price_slack`` in tools/layout_hooks.tcl), for +14.1 / +9.2 ps and 140.05 mW.
Placing the registers at the pin or 18 and 45 um in gave a smaller window in the flow's own
report. The power, setup and hold figures are those of sign-off's ``--only`` runs; the cells and
areas are from the flow's final report.

signoff7, from a clean clone of 65e152a, gave SIGNOFF OPEN with 27 checks passed and only the
setup goal open (runs/signoff7.rst). metaleco2 set the metal revision to 1 on that layout by one
moved pin and passed every check of the logic, timing, layout and decks groups of the ECO's
configuration (runs/metal_eco.rst).

dev4 found the cause of the missed setup target in the flow. After the tree the SDC counts the
port budgets from the register nearest the mean clock arrival and picks it when it is read, and
every stage read its SDC before it had parasitics. The pick made on bare pins sat 5.2 ps before
the mean at the fast corner, so the flow read the threshold inputs' hold 5.2 ps worse than
sign-off and repaired it with delay that their setup lacked. With the SDC read again once the
stage's parasitics are in, and nothing else changed, sign-off's ``--only slack`` gave +15.6 ps of
setup and +10.1 ps of hold (the flow's final report: +16.3 and +11.1 ps, 141,542 cells, 23,854.6
um2). flow/settings.tcl and the message of 60c9529 call this run dev3, a name that the table had
already given to a run of release 1.1.

signoff8, from a clean clone of 60c9529, gave SIGNOFF PASS with 28 checks passed and every goal
of release 1.2 met, and release3 passed the release bars on the same layout (runs/signoff8.rst).
rebuild12 is ``make release-build RELEASE=1.2 THREADS=8``, which gave the same final DEF in 425 s.
metaleco3 repeated the change to revision 1 on that release and passed every check of the logic,
timing, layout and decks groups. metaleco4 made the same revision through a spare inverter and
passed the logic and timing groups (runs/metal_eco.rst).

metaleco5 to metaleco7 and zero1 to zero5: release 1.3
------------------------------------------------------

metaleco5 to metaleco7 hold every net outside the change list in the ECO stage, and metaleco7
shows the stage failing when the hold is off (runs/metal_eco.rst). zero1 to zero5 are the
structures of release 1.3's change on release 1.2, each routed and extracted by the stage. Their
WNS is the flow's worst setup at SS from the threshold input registers, and for zero4 the hold
is the worst into the threshold registers at FF (runs/zero_threshold.rst). dev13 and dev14 are
sign-off's slack and logic groups on zero3 and zero5: dev13 missed setup on seven clock gate
enables, and dev14 passed both groups with the worst setup still on ``dpd_thr_value[1]``. ci13
is ``.ci/run`` in a clean clone with an empty HOME, which passed every step, the rebuild of
release 1.2 and the change on it included, in 1,631 s.

signoff9, from a clean clone of 8066a51, gave SIGNOFF PASS with 29 checks passed and every goal
of release 1.3 met (runs/signoff9.rst). rebuild13 is ``make release-build RELEASE=1.3 THREADS=4``,
which rebuilt release 1.2 inside a work tree of 8066a51, applied the change and wrote the views,
with signoff9's final DEF, in 631 s; its figures are the flow's final report. ci14 is ``.ci/run``
in a clean clone of 0c8fe7f, which passed every step in 1,584 s.
release4 ran ``signoff run signoff/irbis_cfr.toml -j 4 --release`` in signoff9's clone at 2012034
on the same layout and gave SIGNOFF PASS with 30 checks passed, the record 17 of 17, in 85
minutes.

track1, slvt1, g4trk1 and signoff10: release 1.4
------------------------------------------------

track1 is sign-off's slack, clocks, power and placement groups on the working build of the
tracker's settings copy with the clock trace that takes a net feeding clock gates beside registers
for a trunk: setup +15.0 ps at SS on ``dpd_thr_value[15]``, hold +9.5 ps at FF, and
141.33 mW on the workload. slvt1 is ``make signoff`` from a clean clone of 5b54522. It stopped at
the SLVT check, as the working build also read: 29.7% of the 142,778 placed cells against the
specification's 25%. Setup repair at global route had sized all cells together and moved 28,567 of
them to SLVT, from 13.3% after the tree to 30.1%. On the RTL before the change, the same step was
taken back and the share stayed at 13.3%. From df4b772 the repair at global route of ``irbis_cfr``
takes only the steps that change a few cells at a time, which gave 307 threshold swaps there and a
share of 13.3%, with setup +17.6 ps and hold +10.9 ps in the flow's final report.

g4trk1 is ``make back-end block-views LEVEL=cfr_stage`` and ``make flow-gate LEVEL=irbis_cfr_g4``
at 8844a70, with the derivative's top on the tracker's settings copy. Global route missed by
17.0 ps, on the tracker's decision paths, and stopped the run at the 2% floor; with the level's
floor at 3% the top was routed and its final timing read -8.7 ps in mode func and -109.4 ps in mode
shift (signoff/pending). The flat timing read -5.8 ps of setup at SS, 67.0 ps of skew and 31.2 ps
of port offset. The block's flow gate passed. Run again at df4b772, whose route stage takes the
hook of the few-cell repair but leaves its options empty at these levels, both levels gave the same
final DEFs.

signoff10, from a clean clone of df4b772, gave SIGNOFF PASS with 28 checks passed and every goal
of release 1.4 met, in 115 minutes (runs/signoff10.rst). Its final DEF equals that of the working
build at the same commit. ci15 is ``.ci/run`` in a clean clone of 384eb38 with an empty HOME, which
passed every step in 4,449 s, beside the sign-off. rebuild15 is ``make release-build RELEASE=1.4
THREADS=8`` at ce23943, which gave signoff10's final DEF and wrote the views, with their release
compare passing, in 1,261 s; its figures are the flow's final report. release5 ran ``signoff run
signoff/irbis_cfr.toml -j 4 --release`` in signoff10's clone at ce23943 on the same layout and gave
SIGNOFF PASS with 29 checks passed, the record 17 of 17, in 92 minutes. ci16 is ``.ci/run`` in a
clean clone of ce23943 with an empty HOME, which passed every step in 4,481 s, beside the release
run.

g4trk2 to g4trk7, g4close1, ci17 and g4pass4: the derivative after release 1.4's tracker
-----------------------------------------------------------------------------------------

runs/irbis_cfr_g4_tracker.rst has these runs. g4trk2 to g4trk7 are working builds of the top on
the commit named with edits on the way to dc98e9f, and g4trk5 and g4trk6 routed with the floor at
global route raised to 6% in a work tree; their figures that were not kept read n/a. g4close1 is
the working build of dc98e9f. ci17 is ``.ci/run`` in a clean clone of 2dff1ef with an empty HOME,
which passed every step in 3,752 s, beside the sign-off. g4pass4 is ``make signoff
LEVEL=irbis_cfr_g4 THREADS=6 SIGNOFF_ARGS=--record`` in a clean clone of 2dff1ef with the lock
beside it: the block passed with 27 checks, the top passed 28 and is open on ir (1.104% on VSS at
``u_lane1_stage2``), in 97 minutes for both levels. Both final DEFs equal g4close1's. ``make
back-end THREADS=8`` of ``irbis_cfr`` in the same clone afterwards gave release 1.4's final DEF
(sha256 f86cf0779606946c, as signoff10), in 1,050 s: the flow's changes for the derivative leave
``irbis_cfr``'s layout as it was.

g4skew1 to g4skew15, cfr15, g4pass5, ci18 and g4pass6: the derivative's skew on clk
-----------------------------------------------------------------------------------

runs/irbis_cfr_g4_skew.rst has these runs. g4skew1 is the working build of the top with the clock
trees evened out on the global routes; g4skew2 to g4skew15 are working builds in work trees of
e4e8904 and 75b5a6a with the edits that the record names; g4skew8 is the layout of 75b5a6a and
g4skew15 that of c30afdd. WNS and hold are the top's final timing in mode func; their figures that
were not kept read n/a. cfr15 is ``make back-end THREADS=8`` of ``irbis_cfr`` with the flow of
75b5a6a, which c30afdd keeps for that level, and gave release 1.4's final DEF again (sha256
f86cf0779606946c), in 892 s. g4pass5 is ``make signoff LEVEL=irbis_cfr_g4 THREADS=6
SIGNOFF_ARGS=--record`` in a clean clone of 75b5a6a with the lock beside it; its block passed with
27 checks, and it was stopped in the top's final timing for c30afdd. ci18 is ``.ci/run`` in a clean
clone of c30afdd with an empty HOME, which passed every step in 3,843 s, beside the sign-off.
g4pass6 is the same sign-off command in a clean clone of c30afdd: the block passed with 27 checks,
the top passed 28 and is open on ir (1.104% on VSS at ``u_lane1_stage2``), in 98 minutes for both
levels. Its final DEFs equal g4skew15's (sha256 4b948c133f8e50aa for the top; the block's,
599b5d3cf5691588, is g4pass4's).
