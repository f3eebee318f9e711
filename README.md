# irbis-cfr

irbis-cfr is the eight-antenna crest factor reduction block of a multi-standard radio unit
front end. Two lanes of four interleaved antennas at 368.64 Msps pass through two cancellation
stages. Each stage finds the peaks above each antenna's threshold and subtracts a combined
pulse, shaped into the carrier bands, whose per-carrier weights a background EVM loop steers.
It is one flat level, `irbis_cfr`, on ASAP7 at 1474.56 MHz with 21 SRAMs at GENERATORS = 2.

![placed cells by lane and stage, with the SRAMs outlined and named](runs/irbis_cfr_layout.png)

The picture shows the placement of run `route5`: lane 0 to the north, lane 1 to the south,
stage 1 to the west and stage 2 to the east, the shared units in grey and the pulse library SRAM
in the central column (`make layout-picture`, scripts/layout_picture.py).

## Release 1.0

Release 1.0 is tagged `v1.0`. Its design, scripts and checks are those of commit a966926, on
which the release run `release1` (`signoff run signoff/irbis_cfr.toml --release`) gave SIGNOFF
PASS with 29 checks passed and none failed or open, the record check among them. Run `signoff5`,
`make signoff SIGNOFF_ARGS=--record` from a clean clone of 9c6fcae with the locked limits beside
it, gave SIGNOFF PASS with 28 checks passed and none failed on the same layout, and a966926 only
adds its runs/signoff.csv. Later commits up to the tag add records and documents only.
doc/release_1.0.rst lists what the release contains and its known limits, and
doc/integration.rst is the guide to its hand-off views.

## Targets and results

Every figure below comes from run `signoff5` and the project's checks that `make signoff` ran
before it, on the layout of run `route5`. runs/signoff5.rst and runs/runs.rst have the details,
and runs/signoff.csv the run's recorded figures.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 678.168 ps, SS 0.63 V 100 C, 5% OCV | setup WNS +15.6 ps | signoff5, slack |
| hold | 0 ps or more at every corner | +8.2 ps (FF) | signoff5, slack |
| both modes, every corner | setup, hold, recovery, removal, pulse width | 36 of 36 items pass | signoff5, slack |
| clock skew on clk | 60 ps | 28.6 ps (31.4 / 23.2 / 19.2 ps register spread at SS / TT / FF) | signoff5, clocks; scripts/clock_report.tcl |
| port registers | 30 ps of the mean arrival | 11.1 ps | signoff5, clocks |
| SLVT share | at most 25% | 11.3% | signoff5, scripts/slvt_share.py |
| latency | at most 600 cycles | 582 cycles | signoff5, goals |
| throughput | 2,000 samples per 1,000 cycles | 2,000 | signoff5, goals |
| outline | 2:1, 62% starting utilization, at most 60,100 um2 | 346.680 x 173.340 um (60,093.5 um2), 62.21% | signoff5, goals; floorplan report |
| size | about 84,000 cells (estimate) | 137,188 synthesized, 159,955 placed | signoff5, size |
| clock trunks below M5 | 0 | 0 | signoff5, scripts/rule_report.tcl |
| padding violations | 0 | 0 | signoff5, scripts/rule_report.tcl |
| wire on reserved M6/M7 tracks | 0 | 0 | signoff5, scripts/rule_report.tcl |
| router DRC | 0 | 0 | signoff5, routing |
| DRC deck | 0 | 0 judged markers | signoff5, drc |
| static IR drop | 2% per rail | 0.71% VDD, 0.73% VSS | signoff5, ir |
| power | | 145.9 mW on the workload at TT | signoff5, power |
| coverage | 90% of lines and branches | 98.38% lines, 96.57% branches | signoff5, coverage |
| mutants | 85% over all modules, 70% in control | 27 of 30, 19 of 20 | signoff5, mutants |
| scan shift | every chain shifts | 16 chains, 0 mismatches | signoff5, make scan-shift |
| reset, four states | no control output unknown | 0 of 4,725 edges | signoff5, make reset-check |
| routed equivalence | equal to the RTL | equivalent with scan_en at 0 | signoff5, make equiv-final |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model
and ten vector runs (model/, tests/cases/), the full RTL (rtl/), the self-checking testbench and
the unit benches (tb/), constraints for both modes and the pin order (constraints/), synthesis,
floorplan, power grid, scan, placement, clock trees, routing, ECO and GDS (flow/, tools/), the
rule, clock, floorplan and SLVT checks, the scan shift simulation and the four-state reset check
(scripts/, tb/), each seen to fail on a planted fault (runs/check_faults.rst), the equivalence of
the synthesized and of the routed netlist with the RTL, the hand-off views (`make views`), and
the whole sign-off run. signoff/pending is empty.

Open or left as they are:
- The size is 1.9 times the 84,000-cell estimate in placed cells, at GENERATORS = 2, the lowest
  accepted value; see runs/synthesis.rst and the specification's section Size.
- Four mutants survive the sign-off bench. They change nothing at the ports, and the unit
  benches of tb/unit/ catch each of them (runs/runs.rst, section Mutants). The sign-off count
  stays at 27 of 30 and 19 of 20.
- The routed netlist's equivalence check holds `scan_en` at 0 and leaves `scan_out` off, so the
  chains are checked only by the scan shift simulation. On a faulty netlist the checker gave no
  answer within its budget (exit 2) rather than a difference, which the target counts as a
  failure.
- The four-state reset check finds a lost reset of a pipeline or of the reset tree, but not of a
  single register (runs/check_faults.rst).
- The SRAMs have a typical timing view only and are black boxes in the DRC and LVS, and their
  power is the figure of each view. The DRC deck ran on 126 of the die's 630 windows.
- The timing models of mode shift were compared with the block at the scan ports only, and the
  abstract was tried only in a small trial top.
- The worst setup paths (+15.6 ps, DPD threshold ports) and hold paths (+8.2 ps, neighbouring
  flops) and what would gain margin on them are in runs/signoff5.rst.

RTL freeze: the RTL of commit 8b2b4b3 is frozen. A later RTL change needs a reason from a
report, a review or a failing test. There has been none.

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It regenerates the vectors and
compares them, runs the unit benches and the sign-off command's lock, design, bench, coverage
and mutant checks, builds the layout from synthesis to GDS, checks the floorplan, the routed
results against signoff/pending and the constraints on the placed layout, proves the synthesized
and the routed netlist equal to the RTL, runs the scan shift and reset checks on the routed
netlist, and writes the hand-off views. `make views` alone writes them from the routed database
to `build/views/` in under two minutes and compares the abstract and pin table with those of
release 1.0. doc/integration.rst tells you how to use them.
`make back-end` alone builds the layout (about three minutes on 8 threads), and `make bench`
runs the testbench. `make unit-tests` runs the unit benches of the capture and the ring FIFOs,
and `make unit-tests-mutants` shows that they fail on each mutant that the sign-off bench misses.

`make signoff` builds everything from committed files to GDS, runs the project's checks
(floorplan, rule, clock, SLVT, views, layout picture, bench, unit benches, scan shift, reset
check, routed equivalence) and then the whole `signoff run signoff/irbis_cfr.toml`, which takes
about 70 minutes at 4 cores and 24 GB. `make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars (the two don't combine).
`make worst-paths` lists the twenty worst setup and hold endpoints at each corner.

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
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and the layout picture |
