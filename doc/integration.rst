irbis-cfr integration
=====================

``irbis_cfr`` is one flat hard block of 346.680 by 173.340 um on ASAP7, with signals on M1 to M7
and its supply grid on M8 and M9. The derivative ``irbis_cfr_g4`` has views of its own under that
cell name (section Derivative irbis_cfr_g4). You integrate ``irbis_cfr`` from the views that ``make
views`` writes to ``build/views`` from the routed database that ``make back-end`` rebuilds.
``MANIFEST.txt`` in that folder gives the commit, the database and the size and sha256 of every
view. The figures below come from the views of release 1.4 (commit df4b772), which its sign-off
run signoff10 wrote, unless another run is named. Release 1.4 is laid out again from the RTL, so
every layer is new, and it keeps the outline, pins, tracks, modes and budgets of release 1.3.

==================================  ===========================================================
view                                content
==================================  ===========================================================
``gds/irbis_cfr.gds``               merged layout as sign-off reads it, with the SRAMs as black
                                    boxes
``lef/irbis_cfr.lef``               abstract with the outline, signal pins, supply pins on M9 and
                                    obstructions on M1 to M8 that leave the reserved tracks open
``lib/irbis_cfr_CORNER.lib``        timing model of the functional mode at ``slow``, ``typical``
                                    and ``fast``
``lib/irbis_cfr_shift_CORNER.lib``  timing model of mode ``shift`` at the same corners
``netlist/irbis_cfr.v``             routed netlist without fill, tap and decap cells
``netlist/irbis_cfr.physical.v``    routed netlist with every cell and the supply connections
``spef/irbis_cfr.spef``             extracted parasitics, which serve every corner because the kit
                                    has one set of extraction rules
``sdc/irbis_cfr.MODE.CORNER.sdc``   stand-alone constraints of modes ``func`` and ``shift`` at each
                                    corner
``pins.txt``                        every signal pin with its direction, edge, layer and centre
``clock_insertion.txt``             clock insertion delay per clock and corner
``scan_chains.txt``                 scan chains
``reports/``                        rule report, reserved track check of the abstract, the
                                    comparison of the timing models with the block and the
                                    comparison of the abstract and pin table with release 1.0
==================================  ===========================================================

Outline and pins
----------------

The outline is a 2:1 rectangle with its long side east-west. Its origin is the lower left
corner. Every pin lies on an edge, with the clock pin ``clk`` at the south centre
(173.340, 0.042).

=====  =====  =====  ===================================================================
edge   layer  pins   ports
=====  =====  =====  ===================================================================
west   M4     65     ``duc_valid``, ``duc_data``
east   M4     86     ``dpd_valid``, ``dpd_data``, ``dpd_thr_valid``, ``dpd_thr_sel``,
                     ``dpd_thr_value``
south  M5     63     ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
                     ``ring_out_*``, ``sym_strobe``, ``scan_en``, ``scan_in``, ``scan_out``
=====  =====  =====  ===================================================================

The order and position of every signal pin are fixed in the pin order of the repository
(constraints/irbis_cfr.pins), from which the floorplan places them, and ``pins.txt`` lists them
as placed. On the south edge they run from west to east as ``scan_in[0:15]``, ``scan_en``, the
ring inputs with ``ring_rst_n``, ``ring_clk``, the ring outputs, ``sym_strobe[0:7]``, ``clk``,
``rst_n`` and ``scan_out[0:15]``. Every pin centre lies on the block's own M4 or M5 track, at 0.012 + 0.048 k um across the
layer's direction. Place the block so that your M4 and M5 tracks pass through the same points,
because the router finds no access point on a pin that lies off its tracks. Every input expects a
driver as strong as ``BUFx2_ASAP7_75t_R``, and every output was timed into 4 fF.

Supply
------

The block's supply pins are its M9 straps. Each rail has straps of 1.6 um width at a pitch of
10.24 um, which run from y = 2.151 to 171.189 um:

======  ======  ===================================
rail    straps  first strap, left edge
======  ======  ===================================
VSS     34      x = 3.36 um
VDD     33      x = 8.48 um
======  ======  ===================================

Your grid must meet the straps on M9 or from the layer above. Place the block so that your own
M9 straps of the same net lie over these pins, or run your straps on across the block at these
positions. M8 carries the block's own mesh and is obstructed in the abstract, so you cannot route
your M8 over the block.

The block's static drop, measured with ideal sources at its M9 pins, is 0.71% on VDD (4.99 mV)
and 0.73% on VSS (5.12 mV) in run signoff10, with the SRAMs at the estimated 2, 3 and 5 mW of the
specification (*irbis-cfr specification*, section Floorplan). The drops of the two levels add,
and the limit is 2% per rail in all. Your grid must therefore hold its own drop to the block's
M9 pins to 1.26% per rail, about 8.8 mV at 0.7 V.

Reserved tracks
---------------

One track in four on M6 and M7 is kept free of the block's metal over the whole die for your
feedthroughs, and the abstract leaves these tracks open:

=====  ===========  =================================  =====
layer  direction    reserved track centres             count
=====  ===========  =================================  =====
M6     east-west    y = 0.016 + 0.256 k um             677
M7     north-south  x = 0.016 + 0.256 k um             1,355
=====  ===========  =================================  =====

The open band around each centre is 0.096 um wide, which is one wire of the minimum width
(0.032 um) with its spacing on each side. On these tracks you may route signal wires of the
minimum width straight across the block, and change between M6 and M7 where two reserved tracks
cross. You may not use wide wires, clock rules with double width or spacing, supply wires, or vias
down to M5 or up to M8 inside the outline, because those layers are obstructed. Place the block
so that your M6 and M7 track grids pass through these centres, which holds for an origin on a
multiple of 0.192 um with the kit's tracks. ``reports/track_check.txt`` shows that no obstruction
of the abstract reaches into an open band.

Every obstruction of the abstract carries the layer's minimum width as its design rule width,
because the block's metal beside a reserved track or a pin is minimum-width wiring. Keep it when
you convert the abstract. Without it your router takes the obstructions as wide metal, which needs
0.072 um of spacing on M6 and M7, and finds neither the reserved tracks nor the pins open (run
views1). ``reports/top_trial.txt`` shows a trial top level that reaches pins on three edges and
routes across the block on M6 and M7 with no DRC marker.

Clocks
------

The clocks enter at the south edge. ``clk`` runs at 678.168 ps and ``ring_clk`` at 10 ns, and the
two are asynchronous to each other. The insertion delay from each clock pin to the block's
registers and SRAMs, midway between early and late arrival with the 5% derates, is in ps:

=======  ========  =====  =====  =====  ==============
corner   clock     min    mean   max    SRAMs
=======  ========  =====  =====  =====  ==============
slow     clk       255.0  271.6  308.8  238.2 to 295.4
typical  clk       191.3  204.1  230.1  180.2 to 217.4
fast     clk       155.5  166.7  185.6  147.9 to 176.3
slow     ring_clk  143.5  145.8  148.0
typical  ring_clk  103.9  106.1  108.0
fast     ring_clk   81.7   84.1   86.2
=======  ========  =====  =====  =====  ==============

The port budgets count from the mean arrival at the registers. Balance your tree so that the
registers that exchange data with the block are clocked at the block's mean arrival, which means
that your clock must reach the block's ``clk`` pin earlier than those registers by the mean in
the table at each corner. Because the block's insertion delay and yours scale differently between
corners, time the top with the timing model of each corner rather than with one fixed offset.

Port budgets
------------

The budgets are specified in the interface document (*irbis-cfr interface*, section Ports) and
count from the mean clock arrival at the block's registers:

=========================================================  ========  ===============
ports                                                      clock     budget
=========================================================  ========  ===============
``duc_valid``, ``duc_data``                                clk       input 270 ps
``dpd_thr_valid``, ``dpd_thr_sel``, ``dpd_thr_value``      clk       input 441 ps
``dpd_valid``, ``dpd_data``                                clk       output 441 ps
``sym_strobe``                                             clk       input 340 ps
``ring_in_valid``, ``ring_in_data``                        ring_clk  input 4.5 ns
``ring_out_valid``, ``ring_out_data``                      ring_clk  output 4.5 ns
``scan_in[14:0]``, ``scan_out[14:0]``                      clk       half the period
``scan_in[15]``, ``scan_out[15]``                          ring_clk  half the period
=========================================================  ========  ===============

The SDC views state these budgets as plain numbers against the clock pins, so use the file of
the corner that you time. Each input delay is its budget plus the mean late (``-max``) or early
(``-min``) clock arrival at the registers, and each output delay its budget less the mean early
(``-max``) or late (``-min``) arrival. The block's worst slack under these files was within 3.5 ps
of its slack under the project's own constraints in run views1, on a layout before release 1.0,
since those count from a reference register instead.
Every exception carries its reason in the file. Both resets
and the paths between ``clk`` and ``ring_clk`` are bounded to one core period
(``set_max_delay -ignore_clock_latency``) without a hold check, because each ends in a
synchronizer.

The timing models hold the block's 5% derates in their setup and hold checks, but not in their
delay arcs. Keep your usual 5% derates on the model's instance, or its clock-to-output is about
5% optimistic late and pessimistic early (17.9 ps on ``dpd_data`` at the slow corner in run
views1). With the derates kept, the models of run signoff10 agree with the routed block within
0.2 ps at the ports compared (``reports/timing_model_check.txt``).

Resets
------

Both resets are asynchronous, active low and synchronized inside the block
(*irbis-cfr interface*, section Resets):

==============  ==================================  ==========================================
reset           minimum length                      while asserted
==============  ==================================  ==========================================
``rst_n``       60 ns (6 ``ring_clk`` cycles)       ``dpd_valid`` low, ring frames for the
                                                    node return IN_RESET
``ring_rst_n``  80 ns (8 ``ring_clk`` cycles)       ``ring_out_valid`` low, data path runs
==============  ==================================  ==========================================

After a core reset the DUC must hold ``duc_valid`` low until at least 16 ``clk`` cycles after
``rst_n`` rises, and must then start with antenna 0 (*irbis-cfr specification*, section Sample
order).

Threshold updates
-----------------

From release 1.3 a DPD update whose ``dpd_thr_value`` is 0 writes nothing, and the threshold keeps
its value. A threshold of 0 would make its stage cancel the antenna's signal rather than its
peaks, and a DPD whose link has failed can send that value. A ring write of the same threshold
at the same edge is then kept, while a DPD update of any other value still wins over the ring
write. Releases 1.0 to 1.2 took every update, 0 included. If your system needs a threshold of 0,
write THRESHOLD over the ring, which still takes 0 (*irbis-cfr interface*, section Threshold
updates).

Scan
----

In mode ``shift`` both clock pins carry the same 100 MHz shift clock, in phase at the pins, and
``scan_en`` is high while the chains shift. In functional operation ``scan_en`` must be held low,
and every ``scan_out`` is then low. The chains are (``scan_chains.txt``):

========  ================  =================  ========  ==============
chain     scan_in           scan_out           clock     length
========  ================  =================  ========  ==============
c = 0-14  ``scan_in[c]``    ``scan_out[c]``    clk       2,191 or 2,192
15        ``scan_in[15]``   ``scan_out[15]``   ring_clk  539
========  ================  =================  ========  ==============

No chain crosses a clock domain, so no lockup latch is needed at the ends. The shift constraints
give the scan ports half the shift period.

Mode ``shift`` leaves ``scan_en`` free, so sign-off times a change of it at the 10 ns shift clock
together with the scan inputs and the functional inputs of every scan flop. Its paths end at the
scan enable of every flop and the test enable of every clock gate, of both clocks, and at every
``scan_out`` through the gate at the end of each chain. ``scan_en`` has an input budget of 3 ns
against ``clk`` and a hold budget of 0 ns, both counted from the mean clock arrival at the
registers like the budgets above. Drive it so that at the block's pin it changes no earlier than
that arrival of a ``clk`` edge and has settled 3 ns after it. The flops and clock gates of
``ring_clk`` are timed against the same edge, which is why both clock pins must carry the shift
clock in phase.

The budget is 30% of the period because a change of ``scan_en`` passes on to ``scan_out`` within
the same cycle, and ``scan_out`` keeps its own half period outside. At the slow corner that path
takes about 0.7 ns inside the block, ``ring_clk`` has 300 ps of setup uncertainty, and the budget
counts from the mean arrival at the registers of ``clk``, which is 0.13 ns later than at those of
``ring_clk``. That leaves ``scan_en`` at most about 3.9 ns. On the layout of release 1.4, with
3 ns and sign-off's parasitics of signoff10, the worst path, to ``scan_out[11]``, keeps 1,231 ps
of setup slack at the slow corner, and the paths into the flops' scan enables more than 4.6 ns.
Its worst hold slack at the fast corner is +22.3 ps, into the scan enable of
``u_lane1_stage1.u_peak.antenna[6][1]`` (``make worst-paths TIMING_MODE=shift
PATHS_FROM=scan_en``).

To time your scan paths, use the shift models ``lib/irbis_cfr_shift_CORNER.lib`` (libraries
``irbis_cfr_shift_slow``, ``irbis_cfr_shift_typical`` and ``irbis_cfr_shift_fast``, cell
``irbis_cfr``) in place of the functional models, with your own shift constraints. They are
written from the shift constraints as they stand. They give each ``scan_in`` a setup and hold
time and each ``scan_out`` a clock-to-output against the clock of its chain, and ``scan_en`` a
setup and hold time against both clocks and an arc to every ``scan_out``. Keep your 5% derates on
the instance, as with the functional models. At the scan ports the shift models of run signoff10
agree with the routed block within 0.8 ps (``reports/timing_model_check.shift.txt``).

Spare cells and metal revision
------------------------------

The block carries 45 groups of spare cells, 585 cells and 68.9 um2 in all, on a grid of 38.04 by
33.80 um over the standard-cell area (spare report of run signoff10). Each group holds two
inverters, a buffer, NAND2, NOR2, AND2, OR2, XOR2, AOI21, OAI21 and two flip-flops, with all
inputs on the group's own tie-low cell and all outputs open. They draw only leakage and add no
arc to the timing views. A fix of the block may use them in metal alone, and the views of such a
fix keep the abstract, the pins and the outline of the release that it fixes. Release 1.4 uses
no spare cell, because the threshold rule of section Threshold updates is built from the RTL.

Bits 7:4 of the ID register are the block's metal revision, which each fix made in metal alone
raises, so that software can tell the parts apart. ID reads 0x43465211 (revision 1) in releases
1.3 and 1.4 and 0x43465201 in releases 1.0 to 1.2.

Abutted SRAMs
-------------

Eight pairs of the block's SRAMs stand back to back with no gap between them (*irbis-cfr
specification*, section Floorplan). In the kit's macro views only their obstructions on M1 to M4
meet at the shared edge, and no pin reaches it. The views give no abutment rule, and the DRC sees
the SRAMs as black boxes, so the macro maker's rules have to allow this abutment. Check them
before you tape out a chip with the block.

Release 1.4 changes every layer but keeps the SRAMs back to back, because no rule of the macro
maker asks for a gap. If the maker's rules ask for one, a later release will open 0.108 um between
the macros of each pair, or 2.16 um if they ask for a halo of the flow's size.
Either gap is taken from the logic channels beside the SRAMs and fits in the present outline, so
the outline, the pins and the reserved tracks that you integrate stay as they are.

Estimates
---------

The SRAMs have a typical view only, which the block uses at every corner with a 10% derate
(*irbis-cfr specification*, section Memories). Every timing figure that includes an SRAM path,
and the models' SRAM-related arcs, are therefore estimates. The block's power in run signoff10
(140.2 mW on the workload at TT) takes each SRAM's power as its view states it (86.1 mW of the
total), and the static drop takes the estimated 2, 3 and 5 mW per SRAM. The SRAMs are black boxes
in the GDS, the DRC and the LVS.

Not checked
-----------

The abstract has been used only in the trial top level, with five signal nets and no supply
grid.
The timing models were compared with the block only under the block's own constraints, the
functional models at 12 ports and the shift models at the scan ports. The shift models also have
arcs for the functional ports, timed with the shift clocks, which were not compared. The shift SDC
and the shift models use the insertion delay measured with the functional constraints. The
block's drop was measured with ideal sources at its pins, so the drop of your grid has not been
analysed with it.

Derivative irbis_cfr_g4
-----------------------

``irbis_cfr_g4`` is the derivative with four generators per lane and stage (*irbis-cfr
specification*, section Derivative irbis_cfr_g4). It is a hard block of its own, built from two
levels, and its views carry the cell name ``irbis_cfr_g4``, so that one library can hold it
beside ``irbis_cfr``. Inside the layout the top module keeps the name ``irbis_cfr``, and the
views rename it.

You build the views in two steps, because the top is laid out on the block's views.
``make back-end block-views LEVEL=cfr_stage`` lays out the stage block and writes its abstract,
timing models and clock insertion to ``build/views/cfr_stage``. ``make back-end g4-views
LEVEL=irbis_cfr_g4`` then lays out the top and writes the hand-off views to
``build/views/irbis_cfr_g4``. ``make signoff LEVEL=irbis_cfr_g4`` runs both, with the checks and
the sign-off of each level.

=====================================  =======================================================
view                                   content
=====================================  =======================================================
``gds/irbis_cfr_g4.gds``               merged layout with the four copies of ``cfr_stage``
                                       under their instances and the SRAMs as black boxes
``lef/irbis_cfr_g4.lef``               abstract, macro ``irbis_cfr_g4``
``lib/irbis_cfr_g4_CORNER.lib``        timing model of the functional mode at ``slow``,
                                       ``typical`` and ``fast`` (libraries
                                       ``irbis_cfr_g4_CORNER``, cell ``irbis_cfr_g4``)
``netlist/irbis_cfr_g4.v``             routed netlist of the top without fill, tap and decap
                                       cells, in which the four copies are instances of
                                       ``cfr_stage``
``netlist/irbis_cfr_g4.physical.v``    the same with every cell and the supply connections
``spef/irbis_cfr_g4.spef``             extracted parasitics of the top
``sdc/irbis_cfr_g4.MODE.sdc``          the project's constraints of modes ``func`` and
                                       ``shift``
``pins.txt``                           every signal pin with its direction, edge, layer and
                                       centre
``names.txt``                          the check of the cell names and of the pin table
=====================================  =======================================================

The check in ``names.txt`` holds the abstract, the timing models, the netlist, the SPEF and the
GDS to the name ``irbis_cfr_g4``, with no other level's name in them beside ``cfr_stage``. It also
holds the pin table to the names, directions, edges, layers and order of the pins of
``irbis_cfr`` release 1.0. ``make g4-views-bad LEVEL=irbis_cfr_g4`` shows it failing on an
abstract named ``irbis_cfr`` and on two swapped east pins.

The derivative has the ports, budgets, clocks, resets and scan ports of ``irbis_cfr``, and its
214 signal pins stand on the same edges and layers in the same order. Only their positions
differ, because the outline is larger. The views come from the layout on the frozen outline of
379.080 by 189.540 um (*irbis-cfr specification*, section Outline of the derivative). ID reads
0x43465204, so that software can tell the two apart (*irbis-cfr interface*, section ID).

The netlists and the SPEF describe the top alone. For a simulation or a check of the whole
derivative from its netlist you also need the routed netlist and parasitics of the stage block,
which stay in the block's build folder (``build/flow/cfr_stage``).

The views of the derivative do not yet include what the views of ``irbis_cfr`` add: shift
timing models, stand-alone constraints for each corner, the clock insertion table, the scan chain
table, the manifest, and the checks of the reserved tracks, the timing models and the trial top
level. The SDC files are the project's own constraints, which count the budgets from the clock
arrival at the registers through a script of the sign-off installation, so you cannot read them
in your own timing tool as they stand.
