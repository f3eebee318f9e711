# irbis-cfr

irbis-cfr is the eight-antenna crest factor reduction block of a multi-standard radio unit
front end. Two lanes of four interleaved antennas at 368.64 Msps pass through two cancellation
stages. Each stage finds the peaks above each antenna's threshold and subtracts a combined
pulse, shaped into the carrier bands, whose per-carrier weights a background EVM loop steers.
It is one flat level, `irbis_cfr`, on ASAP7 at 1474.56 MHz with 21 SRAMs at GENERATORS = 2.

![placed cells by lane and stage, with the SRAMs outlined and named](runs/irbis_cfr_layout.png)

The picture shows the placement of release 1.4 (the layout of run `signoff10`, commit df4b772):
lane 0 to the north, lane 1 to the south, stage 1 to the west and stage 2 to the east, the shared
units in grey, the pulse library SRAM in the central column and the 45 spare cell groups in yellow,
none of them used (`make layout-picture`, scripts/layout_picture.py).

## Release 1.4

Release 1.4 fixes the tracker's decision for ring writes that land while a unit decides. A
decision now uses WEIGHT_STEP, WEIGHT_FLOOR, the ceilings and CARRIER_ENABLE as they stand in its
cycle E, so a write gives either the decision with the old value or the one with the new value.
Before, a write inside a decision could change the sum of a unit's weights or freeze a unit that
had a carrier under budget. The release is laid out again from the RTL, with the ports, pin order,
outline, clocks, port budgets and latency of release 1.3, so a part needs new masks for every
layer. ID still reads 0x43465211, as in release 1.3. The clock trace of the flow and of the rule
report now takes a clock net that drives a clock gate or a buffer beside registers for a trunk,
and setup repair at global route changes only a few cells at a time, which keeps the SLVT share
at 13.3%. Release 1.4 is commit df4b772: run `signoff10` is its sign-off from a clean clone, with
SIGNOFF PASS and every goal of the release met, and run `release5` passed the release bars on the
same layout. doc/release_1.4.rst lists what changed and the known
limits, runs/signoff10.rst the figures against release 1.3, and runs/clock_trunk_rule.rst the
clock trace.

## Earlier releases

Release 1.3 fixed the threshold updates in metal alone on release 1.2's routed database: a DPD
update whose `dpd_thr_value` is 0 writes nothing. Seventeen spare cells made the change, and ID
read 0x43465211, metal revision 1. Release 1.4 builds the same rule from the RTL. Release 1.2 was a
drop-in for release 1.1 with 45 groups of spare cells, a metal revision field in ID bits 7:4 and a
scripted metal-only ECO stage. The release notes in doc/ and the sign-off records in runs/ give
each release's figures.

The metal-only ECO stage and release 1.3's change (flow/metal_eco.mk, flow/metal_eco.tcl,
eco/zero_threshold/) stay in the tree for the record, but are no longer part of the build or of
CI. They run at commit 8066a51, where `make metal-eco` applies the change to release 1.2.

### Rebuilding a release

The repository holds no release tags, so you name a release by its commit. releases.mk lists
the releases with their commits, and the runs that signed each one off were made at these
commits:

| release | commit | sign-off run | release run | record |
|---|---|---|---|---|
| 1.0 | 5fea107 | `signoff5` at 9c6fcae | `release1` at a966926 | doc/release_1.0.rst, runs/signoff5.rst |
| 1.1 | a5ad7ab | `signoff6` at edfd0ad | `release2` at 054ce60 | doc/release_1.1.rst, runs/signoff6.rst |
| 1.2 | 60c9529 | `signoff8` at 60c9529 | `release3` at ff203e1 | doc/release_1.2.rst, runs/signoff8.rst |
| 1.3 | 8066a51, on 1.2 | `signoff9` at 8066a51 | `release4` at 2012034 | doc/release_1.3.rst, runs/signoff9.rst |
| 1.4 | df4b772 | `signoff10` at df4b772 | `release5` at ce23943 | doc/release_1.4.rst, runs/signoff10.rst |

`make release-build RELEASE=1.4 THREADS=8` rebuilds the layout and views of release 1.4, and the
same with 1.2, 1.1 or 1.0 those of the earlier releases. It adds a detached work tree of the
release commit at `build/releases/1.4` and runs `make back-end views` there, so that synthesis,
the layout to GDS with its reports, and the views are written to the tree's own `build/` folder.
It needs no tag and no path outside the clone, only the history, so it works in any clone. A second
call reuses the tree if it is still at the release commit with no file changed, and `make
release-clean RELEASE=1.1` removes the tree with its build. The rebuilds of the releases gave the
layouts of their sign-off runs (runs/rebuild.rst, and runs rebuild12 and rebuild15 in runs/runs.rst). For a whole
sign-off of a release, check out its commit in a clean clone with the locked limits beside it and
run `make signoff` there. `make release-build RELEASE=1.3` adds a work tree of 8066a51 and runs
`make metal-release` there, which rebuilds release 1.2 inside it from 60c9529, applies the change
and writes the views (run rebuild13).

## Derivative irbis_cfr_g4

`irbis_cfr_g4` is the same block at GENERATORS = 4: up to four pulses overlap on an antenna in
each stage, and it has all 29 SRAMs of the specification. At 167,426 to 172,828 synthesized cells
it is too large for one sign-off level on this machine, so it is a hierarchy. The stage is hardened
once as the block `cfr_stage` (seven SRAMs) and placed four times, as drawn in the north and
mirrored about the x axis in the south, under the top level `irbis_cfr_g4`, which holds the shared
units and the library SRAM. Its top module keeps the name and ports of `irbis_cfr`, its ID reads
0x43465204, and its views carry the cell name `irbis_cfr_g4`. The specification's section
Derivative irbis_cfr_g4 has the levels, the block's ports and budgets, clocks, scan chains, drop
split and floorplan, and the integration guide its views.

![irbis_cfr_g4: the four copies of cfr_stage with their SRAMs, the shared units by unit, and the spare groups of both levels](runs/irbis_cfr_g4_layout.png)

The picture is the layout of run `g4pass6` (commit c30afdd) on the frozen outline of 379.080 x
189.540 um, 62.34% over the whole die.
Every level is built by `make ... LEVEL=cfr_stage` or `LEVEL=irbis_cfr_g4`, with build folders,
runs and views keyed on the level, and always on six threads, as the sign-off runs were.

RTL freeze of the derivative: the RTL of commit dc9fe4f is frozen for both levels. It reached
98.52% of lines and 96.76% of branches at the top and 100% in the block. The only change since is
release 1.4's copy of the settings in each tracker decision engine, which the tracker's unit
testbench called for and which the top takes with the tracker. The top is synthesized against a
model of the block's port budgets, so its netlist no longer moves with the block's layout.

The derivative takes release 1.4's tracker, clock trace and flow. The top's flow leaves the paths
to the `scan_out` ports untimed, since mode `func` holds them constant and mode `shift` times them
(a bench of the routed netlist checks `scan_out` low with `scan_en` low), feeds the `scan_out`
gates' enable from a buffer of its own, clocks the four sum rings of the tracker one buffer after
the tree's balance and hands the edited tree back to the repairs. On the global routes it evens
out its clock trees again, then clocks every copy one buffer later, so that the copies' registers
come with the top's, and the routed ECO gives a tracker decision engine's held amounts a clock
buffer of their own where the decision datapath into them needs it (specification, sections
Clocks of the levels and Scan chains of the levels). The top still may route at up to 3% of the
period short at global route; it reads -13.2 ps there, within 2%. runs/irbis_cfr_g4_tracker.rst
and runs/irbis_cfr_g4_skew.rst have the runs behind these changes.

Figures from run `g4pass6`, `make signoff LEVEL=irbis_cfr_g4 THREADS=6 SIGNOFF_ARGS=--record` in a
clean clone of commit c30afdd, unless a row names another source:

| item | target | measured | source |
|---|---|---|---|
| sign-off, cfr_stage | SIGNOFF PASS | PASS, 27 checks | g4pass6 |
| sign-off, irbis_cfr_g4 | SIGNOFF PASS | OPEN: 28 checks passed, ir fails at 1.10% on VSS at the copies (signoff/pending); 98 min for both levels together | g4pass6 |
| outline | at most 71,900 um2 | 379.080 x 189.540 um (71,850.8 um2), 62.34% over the whole die | g4pass6, goals; floorplan check |
| cells, cfr_stage | about 30,000, at most 60,000 | 27,068 synthesized, 31,890 placed | g4pass6 |
| cells, top's own | about 54,000, at most 108,000 | 49,147 synthesized, 70,882 placed | g4pass6 |
| block setup, hold | 0 ps or more | +22.8 ps at SS, +4.7 ps at FF | g4pass6, cfr_stage |
| top setup, hold (block views) | 0 ps or more | +7.7 ps at SS, +9.6 ps at FF in mode func; +263.9 ps and +9.6 ps in mode shift | g4pass6, irbis_cfr_g4; final timing report |
| static drop, top and block | 1% per rail each, 2% together | top 0.33% on VDD and 1.10% on VSS at the copies (misses); block 0.54% and 0.60% | g4pass6, ir |
| flat setup, hold across levels | 0 ps or more | +3.1 ps at SS, +11.4 ps at FF | make flat-timing, g4pass6 |
| skew on clk, all registers | 60 ps | 54.7 ps at SS, 38.3 ps at FF; the top's clock report 53.3, 39.3 and 35.3 ps at SS, TT and FF | make flat-timing, clock-report, g4pass6 |
| port registers from the mean | 30 ps | 18.9 ps at SS, 9.8 ps at FF; the top's clock report 19.4, 16.9 and 15.4 ps | make flat-timing, clock-report, g4pass6 |
| SLVT share over all levels | at most 25% | 17.5% of 198,442 cells | make slvt-share, g4pass6 |
| latency, throughput | 600 cycles, 2,000 per 1,000 | 582, 2,000 | g4pass6 bench |
| mutants | 85% and 70% | 27 of 30 and 19 of 20 in the block, 26 of 30 and 19 of 20 at the top; unit benches catch the survivors (runs/unit_mutants_g4.rst) | g4pass6 |
| rules of each level and of the assembled die | 0, 0, 0 | 0, 0, 0 each; 954 trunk nets across the levels | make rule-report, rule-report-assembled, g4pass6 |
| scan shift, reset check | all 16 chains, no unknown | 16 chains, 38,736 flops, 0 mismatches, `scan_out` low with `scan_en` low in all 2,611 cycles; passed | make scan-shift, reset-check, g4pass6 |
| routed equivalence | equal to the RTL | EQUIVALENT at each level, paired and free | make equiv-final, g4pass6 |
| views | cell name irbis_cfr_g4 only, pins as irbis_cfr | pass; 214 pins with the same names, edges, layers and order | make g4-views, g4pass6 |

The derivative is not signed off. The block passes, and the top passes every check of its run but
ir: with each copy drawing the power of the block's own run at its pins, the top's grid drops
1.10% on VSS at all four copies against its 1%. The sign-off's timing of the top passes with
+7.7 ps of setup at SS on the tracker's decision datapath and +9.6 ps of hold at FF on a unit
weight register of the tracker.
runs/irbis_cfr_g4_closure.rst follows the attempts on the frozen outline (frozen7 to frozen22),
each class of violation with its cause and fix, and the closing pass g4pass3. Open, each with its
figure and reason in signoff/pending: the top's drop at the copies; the placement's own drop
estimate (1.23% on VDD, 1.22% on VSS); and 21 router markers between supply landings and the
obstructions of reserved M6 tracks. The shared units stand where the placer put them, since
guiding the channelizer or the ring into regions made global route worse. `make signoff
LEVEL=irbis_cfr_g4` runs the block's layout, checks and whole sign-off, then the top's layout, the
checks across the levels and its whole sign-off. The earlier passes are in
runs/irbis_cfr_g4_pass1.rst and runs/irbis_cfr_g4_frozen.rst.

## Targets and results

Every figure below comes from run `signoff10` (release 1.4, commit df4b772) and the project's
checks that `make signoff` ran before it, unless a row names another run. runs/signoff10.rst and
runs/runs.rst have the details, and runs/signoff.csv the run's recorded figures. The verdict was
SIGNOFF PASS with 28 checks passed, and run `release5` passed the release bars on the same layout.
signoff/pending
holds no row of `irbis_cfr`; its rows are the derivative's.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 678.168 ps, SS 0.63 V 100 C, 5% OCV | setup WNS +18.7 ps on `dpd_thr_value[7]` (release 1.4: at least +15.0) | signoff10, slack, goals |
| hold | 0 ps or more at every corner | +9.2 ps at FF (release 1.4: at least +8.0) | signoff10, slack, goals |
| both modes, every corner | setup, hold, recovery, removal, pulse width | 36 of 36 items pass, `scan_en` timed in shift | signoff10, slack |
| `scan_en` in shift | 3 ns input budget | +1,231 ps setup at SS, +22.3 ps hold at FF | make worst-paths on signoff10's parasitics |
| clock skew on clk | 60 ps | 52.4 ps | signoff10, clocks |
| port registers | 30 ps of the mean arrival | 20.2 ps at SS in mode func | signoff10, clocks |
| SLVT share | at most 25% | 13.3% | signoff10's checks, scripts/slvt_share.py |
| latency | at most 600 cycles | 582 cycles | signoff10, goals |
| throughput | 2,000 samples per 1,000 cycles | 2,000 | signoff10, goals |
| outline | 2:1, at most 60,100 um2, fixed since RTL freeze | 346.680 x 173.340 um (60,093.5 um2), 63.82% utilization | signoff10, goals; floorplan check |
| standard-cell area | release 1.4: at most 24,350 um2 | 24,059.2 um2 with 68.9 um2 of spares | signoff10, goals |
| power | release 1.4: at most 141.5 mW on the workload at TT | 140.21 mW | signoff10, power, goals |
| placed cells | about 84,000, at most 168,000 | 142,658 | signoff10, placement |
| spares | groups at most 40 um apart | 45 groups, none used, within 24.7 um of every cell | scripts/spare_report.py in signoff10 |
| size | about 84,000 cells (estimate) | 129,048 synthesized | signoff10, size |
| release compare | abstract, pins and open tracks as in release 1.0 | equal | make views in signoff10 |
| clock trunks below M5 | 0 | 0 over 528 trunk nets | scripts/rule_report.tcl, signoff10 |
| padding violations | 0 | 0 | scripts/rule_report.tcl |
| wire on reserved M6/M7 tracks | 0 | 0 | scripts/rule_report.tcl |
| router DRC | 0 | 0 | signoff10, routing |
| DRC deck | 0 | 0 judged markers | signoff10, drc |
| static IR drop | 2% per rail | 0.71% VDD, 0.73% VSS | signoff10, ir |
| coverage | 90% of lines and branches | 98.39% lines, 96.58% branches | signoff10, coverage |
| mutants | 85% over all modules, 70% in control | 27 of 30, 19 of 20 | signoff10, mutants |
| tracker settings written in a decision | old or new decision, sum kept | 560 of 560 decisions | make unit-tests, runs/tracker_settings.rst |
| scan shift | every chain shifts | 16 chains, 0 mismatches | make scan-shift in signoff10 |
| reset, four states | no control output unknown | passed | make reset-check in signoff10 |
| routed equivalence | equal to the RTL | equivalent with scan_en at 0, paired and free | make equiv-final in signoff10 |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model
and eleven vector runs (model/, tests/cases/), the full RTL (rtl/), the self-checking testbench and
the unit benches (tb/), constraints for both modes and the pin order (constraints/), synthesis
with clock gating, floorplan, power grid, scan with chains ordered by clock leaf, placement,
clock trees, routing, ECO and GDS (flow/, tools/), the rule, clock, floorplan and SLVT checks,
the scan shift simulation and the four-state reset check (scripts/, tb/), each seen to fail on a
planted fault (runs/check_faults.rst, runs/clock_trunk_rule.rst, tests/cases/scan_reorder_fault/),
the equivalence of the synthesized and of the routed netlist with the RTL, the hand-off views with
the shift models and the compare with release 1.0 (`make views`), the power split by cell group
(scripts/power_split.py, runs/power1.rst), the spare cells with their report
(scripts/spare_report.py, runs/spares.rst), the metal revision field, `scan_en` timed in mode
`shift`, the tracker's copy of its settings in cycle E with its unit testbench
(runs/tracker_settings.rst), the clock trace that takes a net feeding clock gates beside registers
for a trunk, the rebuild of a release from its commit (`make release-build`), and the whole
sign-off run of release 1.4 from the RTL.

Open or left as they are:
- Release 1.4's setup target of +15.0 ps at SS is met with 3.7 ps to spare, on the DPD
  threshold inputs, and its power target of 141.5 mW with 1.29 mW.
- ID reads 0x43465211 in release 1.4 as in release 1.3, so software cannot tell them apart by ID,
  although the tracker's decision differs when a setting is written during it.
- Eight pairs of SRAMs stand back to back with no gap. Only their M1 to M4 obstructions meet in
  the kit's views, the M4 supply pins stop 0.048 um short of the edge, and no check covers the
  shared edges, so the macro maker's rules have to allow the abutment (specification, section
  Floorplan).
- The size is 1.7 times the 84,000-cell estimate in placed cells, at GENERATORS = 2, the lowest
  accepted value; see runs/synthesis.rst and the specification's section Size.
- Four mutants survive the sign-off bench. They change nothing at the ports, and the unit
  benches of tb/unit/ catch each of them (runs/runs.rst, section Mutants).
- The tracker's unit testbench drives the tracker's ports, so the latency of the register path at
  the block's top is not covered. It writes one pair of values for each setting and one ceiling
  entry, and no pass or commit falls inside the decision (runs/tracker_settings.rst).
- The routed netlist's equivalence check holds `scan_en` at 0 and leaves `scan_out` off, so the
  chains are checked only by the scan shift simulation. Its first job pairs each register with
  its namesake in the synthesized netlist and ends in a difference on a moved D input. Pairing
  with the RTL itself gives no answer, and against the RTL the registers stay free
  (runs/check_faults.rst, section Routed equivalence).
- The four-state reset check finds a lost reset of a pipeline or of the reset tree, but not of a
  single register (runs/check_faults.rst).
- The SRAMs have a typical timing view only and are black boxes in the DRC and LVS, and their
  power is the figure of each view. The DRC deck ran on 126 of the die's 630 windows.
- The metal-only ECO stage runs only at commit 8066a51 and is not checked at the present commit.

RTL freeze: the RTL of commit 8b2b4b3 is frozen. Release 1.2 changed only the ID read, whose
bits 7:4 now come from the metal revision's tie cells (commit d5a73c1). Release 1.3 changed only
the threshold write of the register file, which ignores a DPD update of zero, and set the metal
revision to 1, in metal on release 1.2's layout. Release 1.4 changes only the tracker's decision
engines, which copy their settings in cycle E (commit b69b1fa), because the tracker's unit
testbench failed on a setting written during a decision.

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It regenerates the vectors and
compares them, runs the unit benches and the sign-off command's lock, design, bench, coverage
and mutant checks, builds the layout from synthesis to GDS, checks the floorplan, the routed
results against signoff/pending and the constraints on the placed layout, proves the synthesized
and the routed netlist equal to the RTL, runs the scan shift and reset checks on the routed
netlist, and writes the hand-off views. It then checks the derivative's levels, in about 64
minutes in all (run `ci18`, a clean clone of c30afdd with an empty home folder, on a machine
that also ran a sign-off). CI does not sign off the layout: `make signoff` does. `make views`
alone writes the views from the routed database to `build/views/` in under two minutes and compares
the abstract and pin table with those of release 1.0. doc/integration.rst tells you how to use
them. `make back-end` alone builds the layout with its reports (about 18 minutes on 8 threads), and `make bench`
runs the testbench. `make unit-tests` runs the unit benches of the capture, the ring FIFOs, the
peak detector, the pulse generator and the tracker, and `make unit-tests-mutants` shows that they
fail on each mutant that the sign-off bench misses at either level.

`make signoff` builds the layout from the RTL, runs the project's checks on it (floorplan, rule,
SLVT, views, layout picture, spare report, bench, unit benches, scan shift, reset check, both
equivalence jobs) and then the whole `signoff run signoff/irbis_cfr.toml`, which took 115
minutes from the clone on 8 threads and 4 sign-off jobs. `make signoff SIGNOFF_ARGS=--record` also
writes runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars (the two don't
combine). `make worst-paths` lists the twenty worst setup and hold endpoints at each corner.
`tests/cases/scan_reorder_fault/run_fault.sh` shows the scan reorder's pin check and the routed
equivalence failing on a reorder that moves a D input (under a minute),
`tests/cases/check_faults/run_faults.sh` each project check failing on its planted fault, and
`scripts/power_split.py` splits a sign-off power run by cell group.

Every target takes `LEVEL=cfr_stage` or `LEVEL=irbis_cfr_g4` for the derivative, with `irbis_cfr`
as the default. `make back-end block-views LEVEL=cfr_stage` builds the block and the views that the
top reads (about 4 minutes), then `make back-end LEVEL=irbis_cfr_g4` the top (about 20 minutes),
both on six threads whatever THREADS says. `make flat-timing`, `rule-report-assembled`, `scan-shift`, `reset-check`,
`equiv-final`, `slvt-share`, `block-wires` and `g4-views` with `LEVEL=irbis_cfr_g4` run the checks
across the levels, `make place LEVEL=irbis_cfr_g4` the drop estimate with the block's sign-off
figures, `make bench LEVEL=irbis_cfr_g4` the derivative's twelve runs, and `make equiv-release`
proves the RTL of `irbis_cfr` equal to release 1.4's (EQUIVALENT at commit 384eb38). `make test` also checks the vectors of both
levels and runs, for the block and then the top, the function checks, the layout to GDS with its
rule, clock and spare reports, the floorplan check, the flow gate against signoff/pending (with the
flat timing at the top), the early sign-off and both equivalence jobs, and the scan and reset
simulations of the top.

Build outputs go to `build/`, which should be a link to a folder outside the checkout.

The project needs the sign-off command `signoff`, the OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), Verilator, Python 3, KLayout and the team's synthesis, layout, simulation and
equivalence tools, which tools/README.rst names with their versions and the steps they run.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface.rst, design_review.rst, integration guide, release notes |
| rtl/ | RTL, one module per file |
| tb/ | testbench, unit benches (tb/unit/) and the corrected SRAM and clock gate models for simulation |
| model/ | reference model and vector generator |
| tests/cases/ | generated vectors, one folder per bench run, and the scripts that plant faults for the own checks |
| constraints/ | SDC for modes func and shift, and the pin order |
| flow/ | layout scripts and their make rules |
| eco/ | change lists of the metal-only changes, which run at the commits of their releases |
| tools/ | tool-specific make include, synthesis script, hooks and notes |
| scripts/ | the project's own checks |
| designs/ | design files of the derivative's levels, cfr_stage and irbis_cfr_g4 |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, run records and the layout picture |
