views1: hand-off views of the route4 layout
===========================================

``make back-end THREADS=4`` was run in a clean clone at 21ace28 and gave the layout of route4 again
(its DEF has the same sha256, setup WNS +16.3 ps and hold WNS +2.9 ps). ``make views THREADS=4``
was then run at da72376 and wrote 21 views to ``build/views`` in 80 s, including the rule report
that it runs first. Every session loads one corner. The longest steps were:

=============================================  =============
step                                           time
=============================================  =============
netlists, extraction, stock abstracts, pins    9.6 s
clock tree, per corner                         5.2 to 6.8 s
timing model and the block's port timing       9.6 to 12.3 s
scan chain table                               1.7 s
every other step                               under 1 s
=============================================  =============

Abstract
--------

A stock abstract blocks M6 and M7 with one rectangle each over the whole die, so the top could
not use a single reserved track. The track check (``scripts/check_abstract.py``) fails on it::

    track check: build/views_work/stock.lef, 189603 obstruction shapes
    track check: M6 677 reserved tracks, 1 obstructions, 677 within 0.048 um of a reserved track's centre
    track check: M6 obstructions have no design rule width of 0.032 um, so they count as wide metal
    track check: M7 1355 reserved tracks, 1 obstructions, 1355 within 0.048 um of a reserved track's centre
    track check: M7 obstructions have no design rule width of 0.032 um, so they count as wide metal
    track check: FAIL, 2034 faults

The first abstract (4fc4530) blocked M1 to M5 and M8 over the die and M6 and M7 in strips that
stopped 0.048 um (half the wire width plus the spacing) short of each reserved track's centre. It
passed the track check as it then stood, but a trial top level could use neither its reserved
tracks nor its pins. The top's global router found no capacity across the block on M7 (304 gcell
edges short of tracks, ``GRT-0116``), and the detailed router found no access point on the block's
pins (``DRT-0073``). An obstruction counts as wide metal, and the kit's spacing table asks for
0.072 um beside metal wider than 0.032 um on M6 and M7 (0.024 um on M4 and M5). Widening the open
band showed the same rule: the router still found no capacity with the strips 0.080 um from the
track centre, and routed across at 0.088 um, which is half the wire width plus 0.072 um.

The abstract now gives every obstruction the layer's minimum width as its design rule width,
because the block's metal beside a reserved track or a pin is minimum-width wiring. It keeps the
strips at 0.048 um from the track centres and cuts a notch around each pin, as deep as the pin and
one spacing wider than it on each side. The track check also fails when the reserved layers'
obstructions lack that design rule width::

    track check: build/views/lef/irbis_cfr.lef, 2257 obstruction shapes
    track check: M6 677 reserved tracks, 677 obstructions, 0 within 0.048 um of a reserved track's centre
    track check: M7 1355 reserved tracks, 1354 obstructions, 0 within 0.048 um of a reserved track's centre
    track check: PASS

``flow/views_top_trial.tcl`` places the abstract at (19.2, 19.2) um in a 403.2 by 230.4 um top
with the kit's tracks, and routes a net to a pin on each of the west, east and south edges and one
net straight across the block each way::

    top trial: duc_bus[0] routed, over the block on no layer
    top trial: dpd_bus[0] routed, over the block on no layer
    top trial: ring_bus[0] routed, over the block on no layer
    top trial: east routed, over the block on M6
    top trial: south routed, over the block on M7
    top trial: 0 DRC markers
    top trial: PASS

The same trial stopped at global routing with congestion (``GRT-0116``) on the stock abstract and
on the new abstract with the design rule widths taken out. The track check also failed, as it
should, on the latter, on a copy with one M6 strip moved 0.014 um towards its track, on a
settings file whose period could not be read, and on a missing abstract.

Timing model
------------

Each model was written in a session with one corner loaded, on the extraction of
``make views``, from the functional constraints with the port budgets as numbers and without the
driving cell. The block's own port timing was taken in the same session with
``report_checks``. The model was then timed under a wrapper with the same constraints, derates
included. Setup and hold are given from the clock edge at the clock port (a negative setup lets
the data arrive after that edge), clock-to-output as the arrival at the port, all in ps. The
difference is the model less the block.

====================  ======================  ========  =======  ========  =======  ========  =======
port                  check                   SS block  SS diff  TT block  TT diff  FF block  FF diff
====================  ======================  ========  =======  ========  =======  ========  =======
``duc_data[0]``       setup                      -15.4     +0.0     -30.5     +0.0     -35.8     +0.0
``duc_data[0]``       hold                       133.0     +0.0     118.1     +0.0     111.6     +0.0
``duc_data[63]``      setup                      -31.6     +0.0     -41.0     +0.0     -42.6     +0.0
``duc_data[63]``      hold                       143.8     +0.0     124.3     +0.0     115.1     +0.0
``dpd_thr_sel[0]``    setup                      -55.0     +0.0     -43.2     +0.0     -36.3     +0.0
``dpd_thr_sel[0]``    hold                       163.5     +0.0     132.1     +0.0     114.5     +0.0
``dpd_thr_sel[3]``    setup                     -101.4     +0.0     -71.1     +0.0     -54.3     +0.0
``dpd_thr_sel[3]``    hold                       202.3     +0.0     153.9     +0.0     126.3     +0.0
``sym_strobe[0]``     setup                      -33.2     +0.0     -40.5     +0.0     -41.0     +0.0
``sym_strobe[0]``     hold                       144.3     +0.0     126.3     +0.0     115.8     +0.0
``sym_strobe[7]``     setup                      -10.5     +0.0     -26.4     +0.0     -31.7     +0.0
``sym_strobe[7]``     hold                       129.4     +0.0     113.5     +0.0     106.9     +0.0
``ring_in_data[0]``   setup                      322.5     +0.0     306.0     +0.0     300.6     +0.0
``ring_in_data[0]``   hold                        31.0     +0.0      35.5     +0.0      36.2     +0.0
``ring_in_data[7]``   setup                      325.0     +0.0     308.0     +0.0     301.8     +0.0
``ring_in_data[7]``   hold                        28.8     +0.0      34.1     +0.0      35.1     +0.0
``dpd_data[0]``       clock-to-output, late      381.0     +0.3     284.2     +0.1     230.5     +0.2
``dpd_data[0]``       clock-to-output, early     324.3     -0.1     244.5     +0.0     198.9     +0.0
``dpd_data[63]``      clock-to-output, late      378.1     +0.3     281.1     +0.2     227.2     +0.1
``dpd_data[63]``      clock-to-output, early     321.7     -0.1     241.5     +0.0     195.8     +0.0
``ring_out_data[0]``  clock-to-output, late      241.3     +0.2     170.3     +0.2     128.6     +0.2
``ring_out_data[0]``  clock-to-output, early     209.1     -0.1     147.6     +0.0     112.0     +0.0
``ring_out_data[7]``  clock-to-output, late      242.5     +0.2     170.9     +0.1     128.7     +0.2
``ring_out_data[7]``  clock-to-output, early     210.2     +0.0     148.1     +0.0     112.2     -0.1
====================  ======================  ========  =======  ========  =======  ========  =======

The model's setup and hold checks already hold the block's 5% derates, but its delay arcs do not.
With the derates removed at the top, every clock-to-output was off by about 5% and the comparison
failed (24 of 72 figures beyond its 2 ps limit)::

    slow     dpd_data[0]       clk       clock_to_output_max      381.0     363.1       -17.9
    slow     dpd_data[0]       clk       clock_to_output_min      324.3     341.3       +17.0
    fast     dpd_data[0]       clk       clock_to_output_max      230.5     219.7       -10.8
    model check: ERROR 24 of 72 figures differ by more than 2.0 ps

The top must therefore apply its usual 5% derates to the model's arcs. A fast model written in
one session with the slow and fast corners both loaded, with the fast corner named, matched the
fast block within 0.2 ps in this run. The views keep one corner a session all the same.

Stand-alone constraints
-----------------------

The project's constraints count the port budgets from a register whose clock arrives nearest the
mean, named as a reference pin, which the integration cannot use. The SDC views give plain
numbers against the clock ports instead: each ``-max`` input delay is its budget plus the mean
late arrival at the registers, each ``-min`` input delay its budget plus the mean early arrival,
and the output delays subtract the early (``-max``) or late (``-min``) mean. The first version
(7b2a0ee) used the midway arrival for all four and was up to 7.7 ps optimistic in setup. The
worst slack of the routed block under both forms, each session with one corner and one mode, on
the extraction of ``make views``, in ps:

=====  ======  ===============  ===============  ==============  ==============
mode   corner  setup, project   setup, views     hold, project   hold, views
=====  ======  ===============  ===============  ==============  ==============
func   SS      +11.7            +15.2            +25.0           +22.0
func   TT      +72.0            +74.3            +14.1           +12.7
func   FF      +107.0           +104.8           +3.9            +5.7
shift  SS      +204.8           +204.8           +25.0           +22.0
shift  TT      +352.3           +352.3           +14.1           +12.7
shift  FF      +433.0           +433.0           +3.9            +5.7
=====  ======  ===============  ===============  ==============  ==============

The two forms differ by up to 3.5 ps in either direction. On the path from ``dpd_thr_sel[0]`` at
SS, for example, the project's form launches the input at 283.8 ps, the reference pin's late
clock arrival as the timer takes it, where the views use the mean late arrival of 280.3 ps. The
worst paths are port paths (``dpd_thr_sel`` and ``dpd_thr_value`` into the threshold registers), so the views'
constraints are 3.5 ps optimistic in setup at SS and 1.8 ps in hold at FF. These sessions use the
flow's extraction and setup, not the sign-off command's, whose figures in run signoff4 are
+13.4 ps setup at SS and +5.8 ps hold at FF.

Clock insertion delay
---------------------

From ``clock_insertion.txt``, in ps from the clock port, midway between early and late arrival:

========  ========  ==============  ==============  ==============
corner    clock     registers min   mean            max
========  ========  ==============  ==============  ==============
SS        clk       249.2           258.4           274.6
TT        clk       184.7           194.6           210.0
FF        clk       148.6           159.4           174.3
SS        ring_clk  106.0           110.2           111.6
TT        ring_clk  76.2            79.3            80.6
FF        ring_clk  60.0            62.3            63.8
========  ========  ==============  ==============  ==============

The 21 SRAM clock pins are reached earlier, at 224.9 to 259.8 ps (SS), 171.0 to 197.3 ps (TT)
and 140.5 to 162.4 ps (FF).

Views of the final layout
-------------------------

``make signoff`` in run signoff5 (commit 9c6fcae, the layout of route5) wrote the views again,
and every check in ``make views`` passed there::

    track check: M6 677 reserved tracks, 677 obstructions, 0 within 0.048 um of a reserved track's centre
    track check: M7 1355 reserved tracks, 1354 obstructions, 0 within 0.048 um of a reserved track's centre
    top trial: 0 DRC markers
    model check: PASS, 72 figures within 2.0 ps
    largest difference +0.2 ps: dpd_data[0] clock_to_output_max at slow

Its clock insertion delay, in ps, midway between early and late arrival:

========  ========  ==============  ==============  ==============
corner    clock     registers min   mean            max
========  ========  ==============  ==============  ==============
SS        clk       254.1           267.5           285.5
TT        clk       190.5           200.7           213.7
FF        clk       155.5           164.0           174.7
SS        ring_clk  95.4            96.7            97.8
TT        ring_clk  68.1            69.2            70.3
FF        ring_clk  53.2            54.3            55.3
========  ========  ==============  ==============  ==============

The SRAM clock pins are reached at 241.9 to 272.4 ps (SS), 182.4 to 203.3 ps (TT) and 147.4 to
165.5 ps (FF). The pin table lists 214 pins where the committed pin order puts them, and the
scan table 16 chains of 2,146 or 2,147 flops on ``clk`` and 539 on ``ring_clk``.

Not checked
-----------

The abstract was used only in the trial top level, with five nets and no supply grid, and the
top-level DRC there is the router's own check. The models were timed only under a wrapper with the
block's own constraints, at 12 ports. The models describe the functional mode, in which
``scan_out`` is constant, so those pins have no arcs and shift timing is not modelled (run views2
adds the shift models). The shift SDC takes the clock arrival measured with the functional
constraints, since the tree is the same.
The kit has one set of extraction rules, so one SPEF serves every corner.

views2: shift models and release compare
========================================

``make views THREADS=4`` was run with the view scripts of 2e93870, on a branch from 5fea107 that
held only the view changes, in a build folder with the route5 layout of release 1.0. Every stage
stamp matched the files of 5fea107, so no stage of synthesis or layout ran, only the rule report
and the views. It took 108 s and wrote 26 views, where the same command at
5fea107 on the same build took 63 s and wrote 21. Those 21 have the same sha256 in both
manifests, the functional models and their comparison report among them. The new views are the
three shift models, their comparison report and the release compare.

Shift models
------------

The shift model of each corner is written in a session of its own, like the functional model,
from the shift constraints with the port budgets as numbers and without the driving cell. The
shift constraints hold ``scan_en`` at 1 by case analysis, and a model written from them gave
``scan_en`` no arc at all, only its capacitance. The model's constraints therefore leave
``scan_en`` free (``scripts/standalone_sdc.py --free scan_en``). The model then has setup and hold
arcs from ``scan_en`` to both clocks and an arc from ``scan_en`` to each ``scan_out``, through the
AND gate at the end of each chain. Each shift session takes about 12 s.

The model is compared with the block as the functional one is, and ``make views`` fails when a
figure differs by more than 2 ps. The constraints give ``scan_en`` no input delay, so it is timed
at 0 ps against one clock at a time, and its paths to the outputs are cut for its setup and hold
figures. Setup and hold are given from the clock edge at the clock port, clock-to-output as the
arrival at the port, and the arc from ``scan_en`` as the delay to ``scan_out[0]``, all in ps. The
difference is the model less the block.

====================  =========  =======================  ========  =======  ========  =======  ========  =======
port                  clock      check                    SS block  SS diff  TT block  TT diff  FF block  FF diff
====================  =========  =======================  ========  =======  ========  =======  ========  =======
``scan_in[0]``        clk        setup                       -55.1     +0.0     -54.5     +0.0     -53.7     +0.0
``scan_in[0]``        clk        hold                        174.8     +0.0     143.7     +0.0     129.3     -0.1
``scan_in[14]``       clk        setup                       -73.1     -0.1     -57.7     +0.1     -48.5     +0.0
``scan_in[14]``       clk        hold                        190.8     +0.0     145.6     +0.0     124.3     +0.0
``scan_in[15]``       ring_clk   setup                       325.0     +0.0     312.0     +0.0     305.0     +0.0
``scan_in[15]``       ring_clk   hold                         26.8     +0.0      30.3     +0.0      30.1     +0.0
``scan_en``           clk        setup                      1723.2     +0.0    1153.9     +0.0     837.0     +0.0
``scan_en``           clk        hold                        171.8     +0.0     137.9     -0.1     120.0     +0.0
``scan_en``           ring_clk   setup                      1203.5     +0.0     897.8     +0.0     735.3     +0.0
``scan_en``           ring_clk   hold                        -70.4     +0.0     -39.2     +0.0     -23.1     +0.0
``scan_out[0]``       clk        clock-to-output, late       484.6     +0.8     360.8     +0.3     290.6     +0.4
``scan_out[0]``       clk        clock-to-output, early      419.5     -0.1     311.2     +0.0     250.3     +0.0
``scan_out[14]``      clk        clock-to-output, late       466.7     +0.8     349.1     +0.3     282.6     +0.4
``scan_out[14]``      clk        clock-to-output, early      402.7     -0.1     300.6     +0.0     243.4     +0.0
``scan_out[15]``      ring_clk   clock-to-output, late       269.0     +0.2     187.1     +0.3     141.1     +0.2
``scan_out[15]``      ring_clk   clock-to-output, early      228.9     -0.1     159.6     +0.0     121.0     +0.0
``scan_out[0]``                  from ``scan_en``, late      335.4     +0.0     242.2     +0.1     189.8     +0.1
``scan_out[0]``                  from ``scan_en``, early     293.6     -0.3     207.5     +0.0     159.2     +0.0
====================  =========  =======================  ========  =======  ========  =======  ========  =======

``scan_en`` needs a long setup because it reaches the scan enables through a buffer tree about 20
cells deep. Its latest path at SS, with 0 ps at the port::

    60.227   60.227 ^ input9833/Y (BUFx5_ASAP7_75t_R)
    92.181  152.408 ^ rebuffer8520/Y (BUFx4f_ASAP7_75t_R)
    ...
   106.343 1883.814 ^ rebuffer4360/Y (BUFx3_ASAP7_75t_R)
     4.306 1888.120 ^ u_lane0_stage2.u_peak.u_sum[8]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

Freeing ``scan_en`` moves the block's own figures at the other scan ports by at most +0.4 ps, on
the late clock-to-output of ``scan_out``. That was measured in one session per corner with the
case analysis kept, in which the setup and hold of ``scan_in`` and the early clock-to-output came
out the same. Against the block as the shift constraints time it, the models are therefore within
1.2 ps.

The comparison failed, as it should, on two faulty models at SS. With the fast shift model in the
wrapper, 17 of 18 figures were off, by up to -886.2 ps on the setup of ``scan_en``::

    model check: ERROR 17 of 18 figures of mode shift differ by more than 2.0 ps
    model check: FAIL

A model written with ``scan_en`` held at 1 has no arc from it, and the wrapper session stopped::

    no timed path from scan_en to clock clk (max)

Release compare
---------------

``scripts/compare_releases.py`` compares two views folders: the abstract's macro statements
(MACRO, CLASS, FOREIGN, ORIGIN, SIZE), every pin of the abstract with its direction, use and
shapes, the reserved M6 and M7 tracks that each abstract leaves open, and the pin table. It lists
what differs and fails on any difference. The open tracks come from the analysis of
``scripts/check_abstract.py``, run on both abstracts with the tracks of the current build's DEF.
The reference of release 1.1 is release 1.0, whose abstract and pin table from ``make views`` at
5fea107 are in ``tests/cases/views_1.0``. ``make views`` runs the compare last, before the
manifest, and ``make release-compare`` runs it alone.

On the views of 2e93870, the same layout, it passes::

    release compare: outline, SIZE 346.680 BY 173.340 and ORIGIN 0.000 0.000 in the reference, 0 differences
    release compare: abstract pins, 216 and 216 pins with 281 and 281 shapes, 0 differences
    release compare: reserved tracks, M6 677 and 677 of 677 open and M7 1355 and 1355 of 1355 open, 0 differences
    release compare: pin table, 214 and 214 rows, 0 differences
    release compare: PASS

``make release-compare-bad`` moves every shape of ``dpd_data[0]`` by one M4 track in a copy of the
abstract, and passes because the compare fails on it::

    move pin: dpd_data[0] on M4 moved by 0.048 um to 346.596 164.976 346.680 165.000
    release compare: abstract pins, 216 and 216 pins with 281 and 281 shapes, 2 differences
    release compare:   pin dpd_data[0] M4 (346.596 164.928 346.680 164.952) only in the reference
    release compare:   pin dpd_data[0] M4 (346.596 164.976 346.680 165.000) only in the views
    release compare: FAIL, 2 differences
    release-compare-bad: the moved pin was found

Run by hand, it also failed on a copy whose SIZE was 0.048 um wider (one difference), on a pin
table with the x of ``scan_en`` changed (one difference), on the stock abstract (132 pin shapes,
all 2,032 reserved tracks and the design rule width on both layers) and on a folder without a pin
table.

Not checked in views2
---------------------

The shift models were compared at the scan ports alone. Their arcs of the functional ports, timed
with the shift clocks, were not compared, and no trial top level has used them. No mode of the
project times a change of ``scan_en``, so its setup and hold figures rest on this comparison alone.
The shift constraints and models take the insertion delay measured with the functional
constraints. The release compare does not look at the obstructions on M1 to M5 and M8, and it
analyses both abstracts on the current build's tracks.
