# irbis-cfr

irbis-cfr is the eight-antenna crest factor reduction block of a multi-standard radio unit
front end. Two lanes of four interleaved antennas at 368.64 Msps pass through two cancellation
stages. Each stage finds the peaks above each antenna's threshold and subtracts a combined
pulse, shaped into the carrier bands, whose per-carrier weights a background EVM loop steers.
It is one flat level, `irbis_cfr`, on ASAP7 at 1474.56 MHz with 21 SRAMs at GENERATORS = 2.

![placed cells by lane and stage, with the SRAMs outlined and named](runs/irbis_cfr_layout.png)

The picture shows the placement of release 1.3, which is that of release 1.2 (the layout of run
`signoff9`, commit 8066a51): lane 0 to the north, lane 1 to the south, stage 1 to the west and
stage 2 to the east, the shared units in grey, the pulse library SRAM in the central column, the
38 whole spare cell groups in yellow and the 7 groups whose spares release 1.3 uses in cyan
(`make layout-picture`, scripts/layout_picture.py).

## Release 1.3

Release 1.3 fixes the threshold updates in metal alone on release 1.2's routed database. A DPD
update whose `dpd_thr_value` is 0 writes nothing and the threshold keeps its value, and a ring
write of the same threshold at that edge is taken. A threshold of 0 made the stage cancel the
antenna's signal, and a DPD whose link has failed can send that value. ID reads 0x43465211, metal
revision 1. Seventeen spare cells make the change, no cell is added, removed, moved or resized,
and only the 46 nets of the change list are routed again, so a part needs new masks for M1 to M7
and their cuts only. Release 1.3 is commit 8066a51: run `signoff9` is its sign-off from a clean
clone, with SIGNOFF PASS and every goal of the release met, and run `release4` passed the release
bars on the same layout. doc/release_1.3.rst lists what changed and the known limits,
runs/zero_threshold.rst the change and how its spare groups were chosen, runs/signoff9.rst the
figures against release 1.2, and runs/spares.rst the spares that are left.

## Release 1.2

Release 1.2 is a drop-in for release 1.1 that a later fix can change in metal alone: the same
ports, pin order, outline, clocks, port budgets, latency and function, with 45 groups of spare
cells, a metal revision field in ID bits 7:4 (0, so ID still reads 0x43465201), and a scripted
metal-only ECO stage (`make metal-eco`). Mode `shift` now times a change of `scan_en` against a 3
ns budget. Release 1.2 is commit 60c9529: run `signoff8` is its sign-off from a clean clone of that
commit, with SIGNOFF PASS and every goal of the release met, and run `release3` passed the release
bars on the same layout. doc/release_1.2.rst lists what changed and the known limits,
runs/spares.rst the spares, runs/metal_eco.rst the change to revision 1 on a copy, and
doc/integration.rst is the guide to the hand-off views.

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

`make release-build RELEASE=1.2 THREADS=8` rebuilds the layout and views of release 1.2, and the
same with 1.1 or 1.0 those of the earlier releases. It adds a detached work tree of the release
commit at `build/releases/1.2` and runs `make back-end views` there, so that synthesis, the layout
to GDS with its reports, and the views are written to the tree's own `build/` folder. The
metal-only ECO starts from release 1.2 built this way. It needs no tag and no path outside the
clone, only the history, so it works in any clone. A second call reuses the tree if it is still at
the release commit with no file changed, and `make release-clean RELEASE=1.1` removes the tree with
its build. The rebuilds of the releases gave the layouts of their sign-off runs (runs/rebuild.rst,
and run rebuild12 in runs/runs.rst). For a whole sign-off of a release, check out its commit in a
clean clone with the locked limits beside it and run `make signoff` there.

Release 1.3 is release 1.2's commit plus the metal change of `eco/zero_threshold`.
`make release-build RELEASE=1.3` adds a work tree of 8066a51 and runs `make metal-release` there,
which rebuilds release 1.2 inside it from 60c9529, applies the change and writes the views
(run rebuild13).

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

The picture is the layout of run `g4pass3` (commit 35cddc1) on the frozen outline of 379.080 x
189.540 um, 61.97% over the whole die.
Every level is built by `make ... LEVEL=cfr_stage` or `LEVEL=irbis_cfr_g4`, with build folders,
runs and views keyed on the level, and always on six threads, as the sign-off runs were.

RTL freeze of the derivative: the RTL of commit dc9fe4f is frozen for both levels. It reached
98.52% of lines and 96.76% of branches at the top and 100% in the block, and no run called for a
change after it. The top is synthesized against a model of the block's port budgets, so its netlist
no longer moves with the block's layout.

Figures from run `g4pass3`, `make signoff LEVEL=irbis_cfr_g4 THREADS=6 SIGNOFF_ARGS=--record` in a
clean clone of commit 35cddc1, unless a row names another source:

| item | target | measured | source |
|---|---|---|---|
| sign-off, cfr_stage | SIGNOFF PASS | PASS, 27 checks | g4pass3 |
| sign-off, irbis_cfr_g4 | SIGNOFF PASS | FAIL: 28 checks passed, ir fails at 1.10% on VSS at the copies (signoff/pending); 87 min for both levels together | g4pass3 |
| outline | at most 71,900 um2 | 379.080 x 189.540 um (71,850.8 um2), 61.97% over the whole die | g4pass3, goals; floorplan check |
| cells, cfr_stage | about 30,000, at most 60,000 | 27,068 synthesized, 31,890 placed | g4pass3 |
| cells, top's own | about 54,000, at most 108,000 | 48,500 synthesized, 68,122 placed | g4pass3 |
| block setup, hold | 0 ps or more | +22.8 ps at SS, +4.7 ps at FF | g4pass3, cfr_stage |
| top setup, hold (block views) | 0 ps or more | +4.3 ps at SS, +2.9 ps at FF, both modes | g4pass3, irbis_cfr_g4 |
| static drop, top and block | 1% per rail each, 2% together | top 0.33% on VDD and 1.10% on VSS at the copies (misses); block 0.54% and 0.60% | g4pass3, ir |
| flat setup, hold across levels | 0 ps or more | -10.0 ps at SS on the DPD threshold inputs, +12.0 ps at FF | make flat-timing, g4pass3 |
| skew on clk, all registers | 60 ps | 67.9 ps at SS, 53.0 ps at FF | make flat-timing, g4pass3 |
| port registers from the mean | 30 ps | 30.1 ps at SS, 27.4 ps at FF | make flat-timing, g4pass3 |
| SLVT share over all levels | at most 25% | 19.7% of 195,682 cells | make slvt-share, g4pass3 |
| latency, throughput | 600 cycles, 2,000 per 1,000 | 582, 2,000 | g4pass3 bench |
| mutants | 85% and 70% | 27 of 30 and 19 of 20 in the block, 26 of 30 and 19 of 20 at the top; unit benches catch the survivors (runs/unit_mutants_g4.rst) | g4pass3 |
| rules of each level and of the assembled die | 0, 0, 0 | 0, 0, 0 each; 795 trunk nets across the levels | make rule-report, rule-report-assembled, g4pass3 |
| scan shift, reset check | all 16 chains, no unknown | 16 chains, 38,064 flops, 0 mismatches; passed | make scan-shift, reset-check, g4pass3 |
| routed equivalence | equal to the RTL | EQUIVALENT at each level, paired and free | make equiv-final, g4pass3 |
| views | cell name irbis_cfr_g4 only, pins as irbis_cfr | pass; 214 pins with the same names, edges, layers and order | make g4-views, g4pass3 |
| RTL of irbis_cfr | equal to release 1.3 | EQUIVALENT; a changed operator ends NOT-EQUIVALENT | make equiv-release |

The derivative is not signed off. The block passes, and the top passes every check of its run but
ir: with each copy drawing the power of the block's own run at its pins, the top's grid drops
1.10% on VSS at all four copies against its 1%. The sign-off's timing of the top passes with little
room, on the DPD threshold inputs at both corners, which the ECO mends with slower cells in their
buffer chains, timed as sign-off times them. runs/irbis_cfr_g4_closure.rst follows the attempts on
the frozen outline (frozen7 to frozen22), each class of violation with its cause and fix, and the
closing pass. Open, each with its figure and reason in signoff/pending: the top's drop at the
copies; the flat timing's setup at the DPD threshold inputs, whose budget it counts from the mean
over all registers of the die, 7 ps later than the top's own mean; the skew over all registers
(67.9 ps at SS), which the copies' spread sets; the port registers' offset in the flat timing
(30.1 ps); the top's clock report (60.6 ps); the placement's own drop estimate (1.15% on VSS); and
21 router markers between supply landings and the obstructions of reserved M6 tracks. The shared
units stand where the placer put them, since guiding the channelizer or the ring into regions made
global route worse. `make signoff LEVEL=irbis_cfr_g4` runs the block's layout, checks and whole
sign-off, then the top's layout, the checks across the levels and its whole sign-off. The earlier
passes are in runs/irbis_cfr_g4_pass1.rst and runs/irbis_cfr_g4_frozen.rst.

## Targets and results

Every figure below comes from run `signoff9` (release 1.3, commit 8066a51) and the project's
checks that `make signoff` ran before it, unless a row names another run. runs/signoff9.rst and
runs/runs.rst have the details, and runs/signoff.csv the run's recorded figures. The verdict was
SIGNOFF PASS with 29 checks passed, and run `release4` passed the release bars on the same layout.
signoff/pending holds no row of `irbis_cfr`; its rows are the derivative's.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 678.168 ps, SS 0.63 V 100 C, 5% OCV | setup WNS +16.9 ps (release 1.3: at least +15.0), new paths +26.4 ps | signoff9, slack, goals; runs/zero_threshold.rst |
| hold | 0 ps or more at every corner | +10.1 ps at FF (release 1.3: at least +8.0), new paths +116.5 ps | signoff9, slack, goals |
| both modes, every corner | setup, hold, recovery, removal, pulse width | 36 of 36 items pass, `scan_en` timed in shift | signoff9, slack |
| `scan_en` in shift | 3 ns input budget | +1,228.5 ps setup at SS, +65.5 ps hold at FF (release 1.2) | make worst-paths, runs/signoff8.rst |
| clock skew on clk | 60 ps | 40.7 ps | signoff9, clocks |
| port registers | 30 ps of the mean arrival | 20.7 ps at SS in mode func | signoff9, clocks |
| SLVT share | at most 25% | 13.0% | signoff9, scripts/slvt_share.py |
| latency | at most 600 cycles | 582 cycles | signoff9, goals |
| throughput | 2,000 samples per 1,000 cycles | 2,000 | signoff9, goals |
| outline | 2:1, at most 60,100 um2, fixed since RTL freeze | 346.680 x 173.340 um (60,093.5 um2), 60.87% utilization | signoff9, goals; floorplan check |
| standard-cell area | release 1.3: at most 23,855 um2 | 23,854.6 um2 with 68.9 um2 of spares | signoff9, goals |
| power | release 1.3: at most 141.5 mW on the workload at TT | 140.27 mW | signoff9, power, goals |
| metal-only change | no cell added, removed, moved or resized | 0 each, 46 nets rerouted, none outside the change list, layers M1 to M7 and V1 to V6 | signoff9, frozen, goals; stage report |
| placed cells | release 1.2: at most 146,211 without spares and ties | 141,542, with 585 spares and 8 ties | flow final report of release 1.2 |
| spares | groups at most 40 um apart | 17 used in 7 groups; 45 groups within 24.7 um of every cell, the 38 whole ones within 50.6 um | scripts/spare_report.py, runs/spares.rst |
| size | about 84,000 cells (estimate) | 126,108 synthesized (revision-1 RTL), 142,135 placed | signoff9, size |
| release compare | abstract, pins and open tracks as in release 1.0 | equal | make views in signoff9 |
| clock trunks below M5 | 0 | 0 | scripts/rule_report.tcl |
| padding violations | 0 | 0 | scripts/rule_report.tcl |
| wire on reserved M6/M7 tracks | 0 | 0 | scripts/rule_report.tcl |
| router DRC | 0 | 0 | signoff9, routing |
| DRC deck | 0 | 0 judged markers | signoff9, drc |
| static IR drop | 2% per rail | 0.71% VDD, 0.80% VSS | signoff9, ir |
| coverage | 90% of lines and branches | 98.38% lines, 96.58% branches | signoff9, coverage |
| mutants | 85% over all modules, 70% in control | 27 of 30, 19 of 20 | signoff9, mutants |
| scan shift | every chain shifts | 16 chains, 0 mismatches on the changed netlist | make scan-shift |
| reset, four states | no control output unknown | passed on the changed netlist | make reset-check |
| routed equivalence | equal to the RTL | equivalent with scan_en at 0, paired and free; the planted reorder and a changed gate end in a difference | make equiv-final, runs/zero_threshold.rst |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model
and eleven vector runs (model/, tests/cases/), the full RTL (rtl/), the self-checking testbench and
the unit benches (tb/), constraints for both modes and the pin order (constraints/), synthesis
with clock gating, floorplan, power grid, scan with chains ordered by clock leaf, placement,
clock trees, routing, ECO and GDS (flow/, tools/), the rule, clock, floorplan and SLVT checks,
the scan shift simulation and the four-state reset check (scripts/, tb/), each seen to fail on a
planted fault (runs/check_faults.rst, tests/cases/scan_reorder_fault/), the equivalence of the
synthesized and of the routed netlist with the RTL, the hand-off views with the shift models and
the compare with release 1.0 (`make views`), the power split by cell group
(scripts/power_split.py, runs/power1.rst), the spare cells with their report
(scripts/spare_report.py, runs/spares.rst), the metal revision field, the metal-only ECO stage,
which holds every net outside its change list and lists the mask layers that changed
(flow/metal_eco.mk, flow/metal_eco.tcl, runs/metal_eco.rst), release 1.3's change in spare cells
(eco/zero_threshold/, runs/zero_threshold.rst), `scan_en` timed in mode `shift`, the rebuild of
a release from its commit (`make release-build`), and the whole sign-off run of the changed
layout.

Open or left as they are:
- Release 1.3's setup target of +15.0 ps at SS is met with 1.9 ps to spare, still on the DPD
  threshold inputs. Their paths are release 1.2's, and their slack moved by about 1 ps only
  because the register that the port budgets count from was picked again on the new parasitics.
- The new paths of release 1.3 have +26.4 ps of setup at SS. Threshold clock gate 72 now takes
  its enable from a spare OR2x2 that repeats an AND2 and an inverter, which stay on their other
  loads. The whole spare groups stand within 50.6 um of every cell, against 24.7 um with all 45.
- Eight pairs of SRAMs stand back to back with no gap. Only their M1 to M4 obstructions meet in
  the kit's views, the M4 supply pins stop 0.048 um short of the edge, and no check covers the
  shared edges, so the macro maker's rules have to allow the abutment (specification, section
  Floorplan).
- The size is 1.7 times the 84,000-cell estimate in placed cells, at GENERATORS = 2, the lowest
  accepted value; see runs/synthesis.rst and the specification's section Size.
- Four mutants survive the sign-off bench. They change nothing at the ports, and the unit
  benches of tb/unit/ catch each of them (runs/runs.rst, section Mutants).
- The routed netlist's equivalence check holds `scan_en` at 0 and leaves `scan_out` off, so the
  chains are checked only by the scan shift simulation. Its first job pairs each register with
  its namesake in the synthesized netlist and ends in a difference on a moved D input. Pairing
  with the RTL itself gives no answer, and against the RTL the registers stay free
  (runs/check_faults.rst, section Routed equivalence).
- The four-state reset check finds a lost reset of a pipeline or of the reset tree, but not of a
  single register (runs/check_faults.rst).
- The SRAMs have a typical timing view only and are black boxes in the DRC and LVS, and their
  power is the figure of each view. The DRC deck ran on 126 of the die's 630 windows.
- The from-RTL build of the revision-1 RTL (`make back-end`) is the base of the next release that
  changes every layer. It builds and CI checks it, but it has had no sign-off run.

RTL freeze: the RTL of commit 8b2b4b3 is frozen. Release 1.2 changed only the ID read, whose
bits 7:4 now come from the metal revision's tie cells (commit d5a73c1). Release 1.3 changes only
the threshold write of the register file, which ignores a DPD update of zero, and sets the metal
revision to 1. A zero threshold makes the whole sample of every local maximum a clipping error,
so a DPD whose link has failed could cancel an antenna's signal. The change is made in metal on
release 1.2's layout.

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It regenerates the vectors and
compares them, runs the unit benches and the sign-off command's lock, design, bench, coverage
and mutant checks, builds the layout from synthesis to GDS, checks the floorplan, the routed
results against signoff/pending and the constraints on the placed layout, proves the synthesized
and the routed netlist equal to the RTL, runs the scan shift and reset checks on the routed
netlist, and writes the hand-off views, all on the from-RTL build of the present RTL. It then
rebuilds release 1.2 from its commit, applies release 1.3's metal change to it and runs the rule
report on the result, and then checks the derivative's levels, in about 63 minutes in all (a clean
clone of cc58475 with an empty home folder, on a machine that also ran a sign-off). CI does not sign off the changed
layout, nor run its views, scan shift, reset check or equivalence: `make signoff` does. `make views` alone writes them from the routed database
to `build/views/` in under two minutes and compares the abstract and pin table with those of
release 1.0. doc/integration.rst tells you how to use them.
`make back-end` alone builds the layout (about three minutes on 8 threads), and `make bench`
runs the testbench. `make unit-tests` runs the unit benches of the capture, the ring FIFOs, the
peak detector and the pulse generator, and `make unit-tests-mutants` shows that they fail on each
mutant that the sign-off bench misses at either level.

`make signoff` rebuilds release 1.2 from its commit, applies release 1.3's metal change
(`make metal-eco`), synthesizes the present RTL for the equivalence, runs the project's checks on
the changed layout (floorplan, rule, SLVT, views, layout picture, spare report, bench, unit
benches, scan shift, reset check, routed equivalence) and then the whole `signoff run
signoff/irbis_cfr.toml`, which took 103 minutes on 8 threads and 4 sign-off jobs. The checks read
the layout in `LAYOUT_DIR`, so `make views LAYOUT_DIR=build/metal_eco` writes the views of the
changed layout, and the same targets without it read the from-RTL build. `make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars (the two don't combine).
`make worst-paths` lists the twenty worst setup and hold endpoints at each corner.
`tests/cases/scan_reorder_fault/run_fault.sh` shows the scan reorder's pin check and the routed
equivalence failing on a reorder that moves a D input (under a minute), and
`scripts/power_split.py` splits a sign-off power run by cell group.

Every target takes `LEVEL=cfr_stage` or `LEVEL=irbis_cfr_g4` for the derivative, with `irbis_cfr`
as the default. `make back-end block-views LEVEL=cfr_stage` builds the block and the views that the
top reads (about 4 minutes), then `make back-end LEVEL=irbis_cfr_g4` the top (about 20 minutes),
both on six threads whatever THREADS says. `make flat-timing`, `rule-report-assembled`, `scan-shift`, `reset-check`,
`equiv-final`, `slvt-share`, `block-wires` and `g4-views` with `LEVEL=irbis_cfr_g4` run the checks
across the levels, `make place LEVEL=irbis_cfr_g4` the drop estimate with the block's sign-off
figures, `make bench LEVEL=irbis_cfr_g4` the derivative's twelve runs, and `make equiv-release`
proves the RTL of `irbis_cfr` equal to release 1.3's. `make test` also checks the vectors of both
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
| doc/ | specification (plan.rst), interface.rst, design_review.rst, integration guide, release note |
| rtl/ | RTL, one module per file |
| tb/ | testbench, unit benches (tb/unit/) and the corrected SRAM and clock gate models for simulation |
| model/ | reference model and vector generator |
| tests/cases/ | generated vectors, one folder per bench run, and the scripts that plant faults for the own checks |
| constraints/ | SDC for modes func and shift, and the pin order |
| flow/ | layout scripts and their make rules |
| tools/ | tool-specific make include, synthesis script, hooks and notes |
| scripts/ | the project's own checks |
| designs/ | design files of the derivative's levels, cfr_stage and irbis_cfr_g4 |
| signoff/ | sign-off configurations, locked limits, pending list |
| runs/ | run table, run records and the layout picture |
