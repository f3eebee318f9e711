check_faults: the project's checks on planted faults
====================================================

Each of the project's own checks was run once on an unchanged input and once on a copy with
one planted fault. The layout was built with ``make back-end THREADS=4`` from a clean clone at
21ace28. It matches route4 (setup WNS 16.3 ps, hold 2.9 ps, 159,250 cells, clock skew 25.4 ps
at SS, SLVT 12.4%). The copies and the checks were then made by::

    tests/cases/check_faults/run_faults.sh

It took 2 min 27 s. It writes every copy and log under ``build/check_faults/``, one folder a
case. The built files are only read, and every check on a copy writes its reports into the case
folder (``FLOW_REPORTS``, ``VERIFY_DIR``). The run is a one-time demonstration and is not part
of ``make test``.

All 7 clean runs passed. 11 of the 12 faulty copies failed their check for the planted reason.
The twelfth, a reset cut on the ``dpd_valid`` register alone, passed the reset check. The
section Reset check below explains why.

Results
-------

=======================  ============================================  ===========  ===========
check                    input                                         clean run    fault
=======================  ============================================  ===========  ===========
rule report, trunks      M5 segment of a clock trunk moved to M3       PASS         FAIL
rule report, padding     neighbour moved against a scan flop           PASS         FAIL
rule report, reserved    M6 segment moved onto a reserved track        PASS         FAIL
floorplan check, pin     ``dpd_valid`` moved to the west edge          PASS         FAIL
floorplan check, macro   SRAM moved 10 um east                         PASS         FAIL
clock report             leaf buffer made a ``BUFx2`` RVT              PASS         FAIL
SLVT share               every RVT inverter and buffer made SLVT       PASS         FAIL
flow gate, setup         routed setup WNS set to -12.5 ps              PASS         FAIL
flow gate, router        router DRC count set to 4                     PASS         FAIL
scan shift               one scan input of chain 3 tied low            PASS         FAIL
reset check, register    core reset register held idle                 PASS         FAIL
reset check, one flop    reset of the ``dpd_valid`` register cut       PASS         PASS
=======================  ============================================  ===========  ===========

The scripts that make the copies are in ``tests/cases/check_faults/``. ``def_fault.py`` edits a
DEF copy, ``database_fault.tcl`` a database copy (run through ``make -f Makefile -f
tests/cases/check_faults/faults.mk fault-database``), ``netlist_fault.py`` a netlist copy and
``report_fault.py`` copies of the routed reports. Each stops with an error when it cannot find
what it is to change. Each was seen to stop that way once, and so was the driver when the layout
was missing.

Rule report
-----------

The copies are of ``6_final.def``, and the check runs as ``make rule-report
RULE_LAYOUT=build/check_faults/CASE/copy.def``. The clean run on the same DEF passed with
250 trunk nets, 70,854 padded cells and no shape on a reserved track::

    trunk wire below M5 0, padding violations 0, shapes on reserved tracks 0
    PASS: all 3 rules hold

Trunk below M5. The longest M5 segment of the first net with the clock trunk rule
(``_033893_``, 3.108 um) was given layer M3::

    250 trunk nets, 1 wire segments below M5 outside via stacks, 3.126 um
    _033893_ M3 (134.259 58.467) (134.277 61.593)
    FAIL: 1 of 3 rules broken

Padding. The right neighbour of the first scan flop in the lowest row was moved left by two
sites, so that it abuts the flop. The check reports both cells, because each now lacks its free
site::

    70854 cells under the rule, 2 without a free site on each side
    u_lane1_stage1.u_delay.delayed_data\[29\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) at (58.212 2.160) beside ...
    FAIL: 1 of 3 rules broken

Reserved track. The first M6 segment of a signal net was moved from y = 13.392 um to the
reserved track at 13.328 um::

    1 signal and clock shapes, 0 supply shapes on reserved tracks
    M6 signal _000008_ (157.388 13.312) (160.348 13.344)
    FAIL: 1 of 3 rules broken

Floorplan check
---------------

The copies are of the placed database ``3_place.odb``, which ``make check-floorplan`` reads by
default, and the check runs with ``CHECK_LAYOUT=`` the copy. A DEF copy does not serve here.
On ``3_place.def`` the utilization test counts every placed cell, 63.11%, and fails even without
a fault. The clean run on the database passed every test (``0 checks failed``).

Pin. ``place_pin`` moved ``dpd_valid`` from (346.596, 78.720) on the east edge to (0.000, 78.720)
on the west edge::

    FAIL  duc_* west, dpd_* east, all else south, clk at the centre dpd_valid
    1 checks failed

Since then the check holds every pin to the committed pin order. In the repeat run below the
same copy fails as::

    FAIL  214 signal pins where constraints/irbis_cfr.pins puts them {dpd_valid (east M4 78.732 wanted, west M4 78.780 found)}
    1 checks failed

Macro. The SRAM ``u_builder.u_library.u_macro`` (``fakeram_256x128``) was moved from
x = 156.060 um to 166.060 um. Its halo then covers rows, and its pin edge no longer faces a
channel::

    FAIL  rows clear of 2.16 um halos u_builder.u_library.u_macro
    FAIL  every macro's pin edge faces a logic channel {u_builder.u_library.u_macro R0}
    2 checks failed

Utilization. The copy records a synthesized cell area larger by 3% of the core area (24,087.9
um2 for 22,352.0), as if the netlist had grown past what the fixed outline holds. The bound is the
62% of the outline's sizing and a point (see the section Release 1.2 below)::

    FAIL  utilization 63.87% (at most 62% and a point), 61.83% with all placed cells
    1 checks failed

Clock report
------------

``make clock-report`` now takes ``CLOCK_LAYOUT``, which defaults to ``6_final.odb`` as before,
and a plain ``make clock-report`` gave the same figures as the build (25.4 / 25.3 / 25.7 ps).
The fault changes the leaf buffer of ``clk`` with the most clock pins, ``clkbuf_leaf_59_clk``
with 42, from ``BUFx12f_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R``.

On a copy of the routed database the report stopped before any skew figure, because the new
cell's pins no longer meet the routed wires of its nets, and extraction refuses an open net.
That is a failure, but not for the planted reason. The case therefore runs on the clock tree
stage ``4_cts.odb``, where the report takes wires estimated from the placement. Skew on ``clk``
in ps:

=========  ==========  ==========
corner     clean run   weak leaf
=========  ==========  ==========
SS         24.0        75.2
TT         25.6        54.0
FF         26.7        43.2
=========  ==========  ==========

::

    slow        263.2     271.2     338.4      75.2           15.6        -31.2
    FAIL at slow: skew limit 60.0 ps, port registers within 30.0 ps of the mean
    FAIL: 1 limits missed

Only the slow corner exceeds the 60 ps bound with this cell. TT and FF stay within it.

SLVT share
----------

The copy of ``6_final.v`` has all 35,660 RVT inverters and buffers changed to their SLVT
versions, and ``python3 scripts/slvt_share.py`` runs on it (the make target takes the built
netlist only). The clean run gave ``pass SLVT share 12.4 % of 159250 cells (at most 25 %)``::

    R      31922  20.0 %
    SL     55381  34.8 %
    FAIL SLVT share 34.8 % of 159250 cells (at most 25 %)

Flow gate
---------

The copies are of ``6_final.rpt`` and ``5_2_route.rpt``, and ``python3 scripts/flow_gate.py``
runs on the copy folder with ``signoff/pending``. ``make flow-gate`` would rebuild the layout
first, so it is not used. The clean run gave ``5 passed, 0 failed``::

    FAIL     routed_setup_wns = -12.5
    4 passed, 1 failed

    FAIL     router_drc = 4
    4 passed, 1 failed

Scan shift
----------

The copy ties to ``1'b0`` the scan input of the flop at position 1000 of chain 3, taken from
the clean run's ``chains.order``
(``u_lane0_stage1.gen_generator[1].u_generator.qi_low[16]$_DFF_P_``). The check runs as ``make
scan-shift VERIFY_NETLIST=... VERIFY_DIR=...``. The clean run traced 32,736 of 32,736 scan flops
on 16 chains and shifted them with no mismatch. On the copy the chain trace stops the check
before the simulation::

    scan chains: 31590 of 32736 scan flops on 16 chains
    scan chains: ERROR chain 3 ends after u_lane0_stage1.gen_generator[1].u_generator.qi_low[14]$_DFF_P_: reaches nothing
    scan chains: ERROR 1146 scan flops are on no chain, first u_builder.bank_select[2]$_SDFFE_PP0P_
    scan-shift: FAIL

The simulator was therefore not reached in this case. ``make scan-shift-bad`` has a clock gate
fault that only the shift finds.

Reset check
-----------

The check runs as ``make reset-check VERIFY_NETLIST=... VERIFY_DIR=...``. The clean run
checked 4,725 edges with 0 unknown.

Core reset register. The copy ties the D input of ``u_core_reset.reset$_DFF_P_``, the register
that drives the core's reset tree, to 0, so that no core flop is reset::

    reset check: 910.0 ns, 1181 edges checked, 740 unknown
    reset check: dpd_data unknown at 370 edges, first at 160.347 ns
    reset check: dpd_valid unknown at 370 edges, first at 160.347 ns
    reset-check: FAIL

One flop. The copy holds the reset input of the gate in front of ``u_output.dpd_valid`` at its
idle value (pin B of the NOR2 ``_198095_``). The check passed::

    reset check: 3160.0 ns, 4725 edges checked, 0 unknown
    reset-check: PASS

This is not a missed fault at the ports. The register loads ``carry_valid`` on every cycle, and
``carry_valid`` has its own reset, so ``dpd_valid`` is 0 two cycles after the core reset is
asserted, long before the check starts. A trace of the routed netlist, made by hand for this record, found no register with a
feedback path among the 1,167 flops in the fan-in of ``dpd_valid``, and the data outputs are
zeroed while they are invalid. Cutting the reset of a register that does hold its state,
``u_lane0_stage1.gen_generator[0].u_generator.active[0]``, also left the check passing (run by
hand, not in the driver). The check therefore finds a reset fault only where the lost reset
covers a whole pipeline or the reset tree, as in the first case. It cannot show that any single
core register lacks its reset.

Repeat run
----------

The driver was run again, with the scripts of the commit that adds this section, on the
layout with the committed pin order (the layout of the final sign-off run), with the floorplan
check's new pin test. It took 2 min 18 s and gave the same verdicts::

    check faults: 7 of 7 clean runs passed, 11 of 12 faulty copies failed for the planted reason
    check faults: not as expected: reset_flop

The clock case changed ``clkbuf_leaf_40_clk`` (41 clock pins) there, and gave 75.1 ps of skew at
SS. The names and coordinates quoted above are those of the first run.

Release 1.2
-----------

The utilization bound was 62% with a point each way, which a fixed outline and a smaller
netlist cannot meet, and is now at most 63%. The driver gained the over-full case above. On a
routed input the floorplan check used to stop with an error, since the wire walk called a method
that the database's wires do not have, and it now reads them with the shape iterator (a placed
database has no wires, so the driver's runs never reached that code). On the final DEF of the
layout below it then reads every placed cell into the utilization, 63.47%, fails that test, and
finds no chain, since a DEF carries none of the scan records.

The driver ran at d7a3fe3 on the layout that the flow of 60c9529 builds (the same ``6_final.def``
as runs dev3 and signoff8), in about 2.5 minutes::

    check faults: 7 of 7 clean runs passed, 12 of 13 faulty copies failed for the planted reason
    check faults: not as expected: reset_flop

The clock case changed ``clkbuf_leaf_134_clk`` (38 clock pins) and failed the skew limit at SS
with 77.4 ps. The miss is the known one of the section Reset check.

Routed equivalence
------------------

The routed equivalence check used to be one proof of the routed netlist against the RTL with the
registers left free. On the reorder fault of ``tests/cases/scan_reorder_fault/`` it gave no answer
(exit 2) rather than a difference. The reorder swaps the D inputs of ``u_input.carry_strobe[6]``
and ``u_input.carry_strobe[3]`` in the clock tree netlist, and a swap of two D inputs cannot be
decided while the registers may pair in any way. The verdict said that no relation between the
registers was found and that the search reached the end of its wall budget.

``make equiv-final`` now runs two jobs, both with ``scan_en`` held at 0. The first pairs every
register of the routed netlist one to one with the register of the same name in the synthesized
netlist, because the flow keeps the names, and compares their inputs. All 32,736 flip-flops and
134 clock gates pair. The second job is the free proof against the RTL as before. The target
stops at the first job that does not pass, so you see a difference within seconds. On the fault
the paired job reports the data input of ``u_input.carry_strobe[3]`` and names the moved net
``_071857_`` among its suspects.

The layout was built with ``make back-end THREADS=4`` from a clean clone at a5ad7ab (5 min 9 s),
and every job ran on 4 threads. Times are the checker's own wall time:

====================================  ===================================  ===================================
netlist                               before: free, against the RTL        after: paired first, then free
====================================  ===================================  ===================================
routed, unchanged                     EQUIVALENT, exit 0, 55 s             EQUIVALENT, exit 0, 4 s and 56 s
reorder fault, D inputs swapped       INCONCLUSIVE, exit 2, 1,195 s        NOT-EQUIVALENT, exit 1, 4 s
one ``AND2`` made ``OR2``             exit 2 after about 18 minutes        NOT-EQUIVALENT, exit 1, 4 s
====================================  ===================================  ===================================

The whole fault driver took 1,211 s before and 18 s after. ``make equiv-final`` took 1 min 2 s,
``make equiv-final-bad`` 6 s. The third row's figure before is the earlier one from the tool
notes and was not run again here.

Both checks now accept only a difference on a faulty netlist. ``make equiv-final-bad`` failed when
it was given the unchanged netlist, and the fault driver failed with ``NO ANSWER (exit 2)`` when
the paired job was given a budget of 1 s.

Pairing the routed netlist with the RTL itself does not decide. The RTL reference holds the 190
registers that synthesis removes as unused, such as low bits of ``u_channelizer.low_sum``, and
its logic still reads them. The routed netlist holds the 109 clock gates that synthesis infers.
With paired registers the equivalence checker ended without an answer (exit 2) after 2 to 4
minutes, with 299 registers that have no partner, also when the inferred clock gates were taken
as enables. The tool notes (tools/README.rst, section Equivalence) quote the verdict. The flow
therefore takes the synthesized netlist as the golden of the paired job and relies on
``make equiv-synth`` and the second job to tie both netlists to the RTL. The second job alone
still gives no answer on such a fault. The scan chains are left to the scan shift simulation.
The times were taken while other jobs loaded the machine (load average 4 to 14 on 15 cores).

Not run
-------

The driver of this record does not run the routed equivalence check or the existing
``make scan-shift-bad``, ``make reset-check-bad`` and ``make equiv-final-bad``. The section
Routed equivalence has the runs of ``make equiv-final`` and ``make equiv-final-bad``. The rule report was run
on DEF copies only and the clock report on the clock tree stage only, not on a routed copy.

Release 1.4
-----------

The driver gained the case ``gate_on_leaf``: a clock gate of ``clk`` moved onto the routed leaf
net with the most register clock pins, which makes that net a trunk whose wire stays on M3 and M4
(runs/clock_trunk_rule.rst). The rule report fails it for the planted reason, 41 of its 44
segments below M5 being the leaf's. The driver ran at fc02a5c on the layout of release 1.4 (the
final DEF of run signoff10), in 3 min 48 s::

    check faults: 7 of 7 clean runs passed, 13 of 14 faulty copies failed for the planted reason
    check faults: not as expected: reset_flop

The miss is the known one of the section Reset check.

