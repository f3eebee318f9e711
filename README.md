# irbis-cfr

irbis-cfr is the eight-antenna crest factor reduction block of a multi-standard radio unit
front end. Two lanes of four interleaved antennas at 368.64 Msps pass through two cancellation
stages. Each stage finds the peaks above each antenna's threshold and subtracts a combined
pulse, shaped into the carrier bands, whose per-carrier weights a background EVM loop steers.
It is one flat level, `irbis_cfr`, on ASAP7 at 1474.56 MHz with 21 SRAMs at GENERATORS = 2.

![placed cells by lane and stage, with the SRAMs outlined and named](runs/irbis_cfr_layout.png)

The sign-off command passes on the layout of commit 3f9736a (run `signoff4`: SIGNOFF PASS, 27
checks passed, none failed). Setup and hold are met in both modes at every corner, and all three
manufacturability rules are at zero.

## Targets and results

Every figure below comes from run `signoff4`, which `make signoff` made from a clean clone at
commit 3f9736a: the layout of run `route4`, the project's checks on it, and the whole sign-off
run. runs/runs.rst and runs/signoff4.rst have the details, and runs/signoff.csv the run's
recorded figures.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 678.168 ps, SS 0.63 V 100 C, 5% OCV | setup WNS +13.4 ps | signoff4, slack |
| hold | 0 ps or more at every corner | +5.8 ps (FF) | signoff4, slack |
| both modes, every corner | setup, hold, recovery, removal, pulse width | 36 of 36 items pass | signoff4, slack |
| clock skew on clk | 60 ps | 25.4 / 25.3 / 25.7 ps at SS / TT / FF | route4, scripts/clock_report.tcl |
| port registers | 30 ps of the mean arrival | 15.3 ps | route4, scripts/clock_report.tcl |
| SLVT share | at most 25% | 12.4% | route4, scripts/slvt_share.py |
| latency | at most 600 cycles | 582 cycles | signoff4, goals |
| throughput | 2,000 samples per 1,000 cycles | 2,000 | signoff4, goals |
| outline | 2:1, 62% utilization | 346.680 x 173.340 um (60,094 um2), 62.21% | route4, floorplan report |
| size | about 84,000 cells (estimate) | 137,188 synthesized, 159,250 placed | signoff4, route4 |
| clock trunks below M5 | 0 | 0 | route4, scripts/rule_report.tcl |
| padding violations | 0 | 0 | route4, scripts/rule_report.tcl |
| wire on reserved M6/M7 tracks | 0 | 0 | route4, scripts/rule_report.tcl |
| router DRC | 0 | 0 on signal nets, 0 supply markers | route4 |
| DRC deck | 0 | 0 markers of 258 rules | signoff4, drc |
| static IR drop | 2% per rail | 0.73% VDD, 0.73% VSS | signoff4, ir |
| power | | 146.2 mW on the workload at TT | signoff4, power |
| coverage | 90% of lines and branches | 98.38% lines, 96.57% branches | signoff4, coverage |
| mutants | 85% over all modules, 70% in control | 27 of 30, 19 of 20 | signoff4, mutants |
| scan shift | every chain shifts | 16 chains, 0 mismatches | route4, make scan-shift |
| reset, four states | no control output unknown | 0 of 4,725 edges | route4, make reset-check |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model
and ten vector runs (model/, tests/cases/), the full RTL (rtl/), the self-checking testbench
(tb/), constraints for both modes (constraints/), synthesis, floorplan, power grid, scan,
placement, clock trees, routing, ECO and GDS (flow/, tools/), the rule, clock, floorplan and
SLVT checks, the scan shift simulation and the four-state reset check (scripts/, tb/), the
equivalence of the synthesized and of the routed netlist with the RTL, and the whole sign-off
run. signoff/pending is empty.

Open or left as they are:
- The size is 1.9 times the 84,000-cell estimate in placed cells; see runs/runs.rst and the
  specification's section Size.
- Four mutants survive the sign-off bench. They change nothing at the ports, and the unit
  benches of tb/unit/ catch each of them (runs/runs.rst, section Mutants).
- The routed netlist's equivalence check holds `scan_en` at 0 and leaves `scan_out` off, so the
  chains are checked only by the scan shift simulation. On a faulty netlist the checker gave no
  answer within its budget (exit 2) rather than a difference, which the target counts as a
  failure.
- The SRAMs are black boxes in the DRC and LVS, and their power is the figure of each view.
- `scripts/check_floorplan.tcl` reads the placed database only, not the routed one.

RTL freeze: the RTL of commit 8b2b4b3 is frozen. A later RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It regenerates the vectors and
compares them, runs the unit benches and the sign-off command's lock, design, bench, coverage
and mutant checks, builds the layout from synthesis to GDS, checks the floorplan, the routed
results against signoff/pending and the constraints on the placed layout, proves the synthesized
and the routed netlist equal to the RTL, runs the scan shift and reset checks on the routed
netlist, and writes the hand-off views. `make views` alone writes them from the routed database
to `build/views/` (about a minute), and doc/integration.rst tells you how to use them.
`make back-end` alone builds the layout (about three minutes on 8 threads), and `make bench`
runs the testbench. `make unit-tests` runs the unit benches of the capture and the ring FIFOs,
and `make unit-tests-mutants` shows that they fail on each mutant that the sign-off bench misses.

`make signoff` builds everything from committed files to GDS, runs the project's checks (rule,
clock, SLVT, layout picture, bench, scan shift, reset check, routed equivalence) and then the
whole `signoff run signoff/irbis_cfr.toml`, which takes about an hour at 4 cores and 24 GB.
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

Build outputs go to `build/`, which should be a link to a folder outside the checkout.

The project needs the sign-off command `signoff`, the OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), Verilator, Python 3, KLayout and the team's synthesis, layout, simulation and
equivalence tools, which tools/README.rst names with their versions and the steps they run.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface.rst, design_review.rst, integration.rst |
| rtl/ | RTL, one module per file |
| tb/ | testbench, unit benches (tb/unit/) and the corrected SRAM and clock gate models for simulation |
| model/ | reference model and vector generator |
| tests/cases/ | generated vectors, one folder per bench run |
| constraints/ | SDC for modes func and shift |
| flow/ | layout scripts and their make rules |
| tools/ | tool-specific make include, synthesis script, hooks and notes |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and the layout picture |
