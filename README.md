# irbis-cfr

irbis-cfr is the eight-antenna crest factor reduction block of a multi-standard radio unit
front end. Two lanes of four interleaved antennas at 368.64 Msps pass through two cancellation
stages. Each stage finds the peaks above each antenna's threshold and subtracts a combined
pulse, shaped into the carrier bands, whose per-carrier weights a background EVM loop steers.
It is one flat level, `irbis_cfr`, on ASAP7 at 1474.56 MHz with 21 SRAMs at GENERATORS = 2.

![placed cells by lane and stage, with the SRAMs outlined and named](runs/irbis_cfr_layout.png)

The picture shows the placement of run `route6`: lane 0 to the north, lane 1 to the south,
stage 1 to the west and stage 2 to the east, the shared units in grey and the pulse library SRAM
in the central column (`make layout-picture`, scripts/layout_picture.py).

## Release 1.1

Release 1.1 is a drop-in for release 1.0 with fewer cells and less power: the same ports, pin
order, outline, clocks, port budgets, latency and function, and the same frozen RTL. Release 1.1
is commit a5ad7ab. Its design, scripts and checks are those of commit 054ce60, on which the
release run `release2` (`signoff run signoff/irbis_cfr.toml --release`) gave SIGNOFF PASS with
29 checks passed and none failed or open, the record check among them. Run `signoff6`,
`make signoff SIGNOFF_ARGS=--record` from a clean clone of edfd0ad with the locked limits beside
it, gave SIGNOFF PASS with 28 checks passed and none failed on the same layout, with the goals of
release 1.1 in force, and 054ce60 adds its runs/signoff.csv and records only. The commits from
054ce60 to a5ad7ab add the placed cell figure to the flow gate, name the equivalence command in
the tools include, and add records and documents.
doc/release_1.1.rst lists what changed and the known limits, and doc/integration.rst is the
guide to the hand-off views.

### Rebuilding a release

The repository holds no release tags, so you name a release by its commit. releases.mk lists
the releases with their commits, and the runs that signed each one off were made at these
commits:

| release | commit | sign-off run | release run | record |
|---|---|---|---|---|
| 1.0 | 5fea107 | `signoff5` at 9c6fcae | `release1` at a966926 | doc/release_1.0.rst, runs/signoff5.rst |
| 1.1 | a5ad7ab | `signoff6` at edfd0ad | `release2` at 054ce60 | doc/release_1.1.rst, runs/signoff6.rst |

`make release-build RELEASE=1.1 THREADS=4` rebuilds the layout and views of release 1.1. It adds a
detached work tree of the release commit at `build/releases/1.1` and runs `make back-end views`
there, so that synthesis, the layout to GDS with its reports, and the views are written to the
tree's own `build/` folder. It needs no tag and no path outside the clone, only the history, so it
works in any clone. A second call reuses the tree if it is still at the release commit with no
file changed, and `make release-clean RELEASE=1.1` removes the tree with its build. The rebuilds
of both releases gave the layouts of their sign-off runs (runs/rebuild.rst). For a whole sign-off
of a release, check out its commit in a clean clone with the locked limits beside it and run
`make signoff` there.

## Targets and results

Every figure below comes from run `signoff6` and the project's checks that `make signoff` ran
before it, on the layout of run `route6`. runs/signoff6.rst and runs/runs.rst have the details,
and runs/signoff.csv the run's recorded figures.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 678.168 ps, SS 0.63 V 100 C, 5% OCV | setup WNS +23.5 ps (release 1.1: at least +15.0) | signoff6, slack, goals |
| hold | 0 ps or more at every corner | +9.6 ps at FF (release 1.1: at least +8.0) | signoff6, slack, goals |
| both modes, every corner | setup, hold, recovery, removal, pulse width | 36 of 36 items pass | signoff6, slack |
| clock skew on clk | 60 ps | 46.7 ps (44.9 / 32.7 / 27.3 ps register spread at SS / TT / FF) | signoff6, clocks; scripts/clock_report.tcl |
| port registers | 30 ps of the mean arrival | 11.4 ps | signoff6, clocks |
| SLVT share | at most 25% | 15.6% | signoff6, scripts/slvt_share.py |
| latency | at most 600 cycles | 582 cycles | signoff6, goals |
| throughput | 2,000 samples per 1,000 cycles | 2,000 | signoff6, goals |
| outline | 2:1, 62% starting utilization, at most 60,100 um2 | 346.680 x 173.340 um (60,093.5 um2), 62.21% | signoff6, goals; floorplan report |
| standard-cell area | release 1.1: at most 24,200 um2 | 24,197.2 um2 (25,217.9 in 1.0) | signoff6, goals |
| power | release 1.1: at most 141.5 mW on the workload at TT | 141.43 mW (145.92 in 1.0) | signoff6, power, goals |
| placed cells | release 1.1: at most 144,000 | 146,211 (159,955 in 1.0), open | flow final report; signoff/pending |
| size | about 84,000 cells (estimate) | 133,283 synthesized, 146,211 placed | signoff6, size |
| release compare | abstract, pins and open tracks as in release 1.0 | equal | make views, scripts/compare_releases.py |
| clock trunks below M5 | 0 | 0 | signoff6, scripts/rule_report.tcl |
| padding violations | 0 | 0 | signoff6, scripts/rule_report.tcl |
| wire on reserved M6/M7 tracks | 0 | 0 | signoff6, scripts/rule_report.tcl |
| router DRC | 0 | 0 | signoff6, routing |
| DRC deck | 0 | 0 judged markers | signoff6, drc |
| static IR drop | 2% per rail | 0.71% VDD, 0.90% VSS | signoff6, ir |
| coverage | 90% of lines and branches | 98.38% lines, 96.57% branches | signoff6, coverage |
| mutants | 85% over all modules, 70% in control | 27 of 30, 19 of 20 | signoff6, mutants |
| scan shift | every chain shifts | 16 chains, 0 mismatches | signoff6, make scan-shift |
| reset, four states | no control output unknown | 0 of 4,725 edges | signoff6, make reset-check |
| routed equivalence | equal to the RTL | equivalent with scan_en at 0 | signoff6, make equiv-final |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model
and ten vector runs (model/, tests/cases/), the full RTL (rtl/), the self-checking testbench and
the unit benches (tb/), constraints for both modes and the pin order (constraints/), synthesis
with clock gating, floorplan, power grid, scan with chains ordered by clock leaf, placement,
clock trees, routing, ECO and GDS (flow/, tools/), the rule, clock, floorplan and SLVT checks,
the scan shift simulation and the four-state reset check (scripts/, tb/), each seen to fail on a
planted fault (runs/check_faults.rst, tests/cases/scan_reorder_fault/), the equivalence of the
synthesized and of the routed netlist with the RTL, the hand-off views with the shift models and
the compare with release 1.0 (`make views`), the power split by cell group
(scripts/power_split.py, runs/power1.rst), and the whole sign-off run.

Open or left as they are:
- Release 1.1's target of at most 144,000 placed cells is missed at 146,211, and signoff/pending
  lists it. The inverters behind the scan flip-flop's QN could be folded only by letting
  registers store the complement, which the sign-off RTL check cannot pair, or by an RTL change
  that traded them for hold buffers and broke the area goal (runs/signoff6.rst, runs/synthesis.rst).
- The size is 1.7 times the 84,000-cell estimate in placed cells, at GENERATORS = 2, the lowest
  accepted value; see runs/synthesis.rst and the specification's section Size.
- The standard-cell area and power goals of release 1.1 are met by 2.8 um2 and 0.07 mW.
- Four mutants survive the sign-off bench. They change nothing at the ports, and the unit
  benches of tb/unit/ catch each of them (runs/runs.rst, section Mutants). The sign-off count
  stays at 27 of 30 and 19 of 20.
- The routed netlist's equivalence check holds `scan_en` at 0 and leaves `scan_out` off, so the
  chains are checked only by the scan shift simulation. Its first job pairs each register with
  its namesake in the synthesized netlist and ends in a difference on a moved D input. Pairing
  with the RTL itself gives no answer, and against the RTL the registers stay free
  (runs/check_faults.rst, section Routed equivalence).
- The four-state reset check finds a lost reset of a pipeline or of the reset tree, but not of a
  single register (runs/check_faults.rst).
- The SRAMs have a typical timing view only and are black boxes in the DRC and LVS, and their
  power is the figure of each view. The DRC deck ran on 126 of the die's 630 windows.
- The timing models of mode shift were compared with the block at the scan ports only, and the
  abstract was tried only in a small trial top.

RTL freeze: the RTL of commit 8b2b4b3 is frozen. An RTL change to fold the inverters on QN was
tried on the power split's and the synthesis record's grounds and reverted (runs/synthesis.rst),
so the RTL is that of 8b2b4b3.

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
about 80 minutes at 4 cores and 24 GB. `make signoff SIGNOFF_ARGS=--record` also writes
runs/signoff.csv, and `SIGNOFF_ARGS=--release` applies the release bars (the two don't combine).
`make worst-paths` lists the twenty worst setup and hold endpoints at each corner.
`tests/cases/scan_reorder_fault/run_fault.sh` shows the scan reorder's pin check and the routed
equivalence failing on a reorder that moves a D input (under a minute), and
`scripts/power_split.py` splits a sign-off power run by cell group.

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
