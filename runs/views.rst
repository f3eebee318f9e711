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
``scan_out`` is constant, so those pins have no arcs and shift timing is not modelled. The shift
SDC takes the clock arrival measured with the functional constraints, since the tree is the same.
The kit has one set of extraction rules, so one SPEF serves every corner.
