# irbis-cfr

irbis-cfr is the eight-antenna crest factor reduction block of a multi-standard radio unit
front end. Two lanes of four interleaved antennas at 368.64 Msps pass through two cancellation
stages. Each stage finds the peaks above each antenna's threshold and subtracts a combined
pulse, shaped into the carrier bands, whose per-carrier weights a background EVM loop steers.
It is one flat level, `irbis_cfr`, on ASAP7 at 1474.56 MHz with 21 SRAMs at GENERATORS = 2.

![routed layout](runs/irbis_cfr_routed.png)

The block is **not signed off**. It routes with setup and hold met in both modes at every
corner and all three manufacturability rules at zero, but the sign-off runs have open items
(below).

## Targets and results

Layout figures come from run `route2`, which `make back-end` built from a clean clone at commit
ea3e5c2 (the frozen RTL). The whole sign-off run `signoff1` was made on the layout of run
`route1` at 2da560c, before the peak detector's re-pipelining and the removal of the scan
reorder; runs/runs.rst and runs/signoff1.rst have both.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 678.168 ps, SS 0.63 V 100 C, 5% OCV | setup WNS +14.2 ps, TNS 0 | route2, extracted |
| hold | 0 ps or more, also at FF | +2.7 ps | route2, extracted |
| both modes, every corner | setup, hold, recovery, removal, pulse width | slack passes (36 of 36) | signoff1 |
| clock skew | 60 ps | 28.7 ps slow, 22.6 ps fast | route2, scripts/clock_report.tcl |
| port registers | 30 ps of the mean arrival | 17.7 ps | route2, scripts/clock_report.tcl |
| SLVT share | at most 25% | 11.7% | route2, scripts/slvt_share.py |
| latency | at most 600 cycles | 582 cycles | bench, workload run |
| throughput | 2,000 samples per 1,000 cycles | 2,000 | bench, workload run |
| outline | 2:1, 62% utilization | 346.680 x 173.340 um, 62.21% | route2, floorplan report |
| size | about 84,000 cells (estimate) | 137,209 synthesized, 159,312 placed | route2 |
| clock trunks below M5 | 0 | 0 | route2, scripts/rule_report.tcl |
| padding violations | 0 | 0 | route2, scripts/rule_report.tcl |
| wire on reserved M6/M7 tracks | 0 | 0 | route2, scripts/rule_report.tcl |
| router DRC on signal nets | 0 | 0 | route2 |
| static IR drop | 2% per rail | 0.73% (estimate: SRAM power as stated, fed at the M9 pins) | part2 on route2 |
| power | | 146.1 mW on the workload (estimate) | part2 on route2 |

## Closed and open

Closed: the specification, interface and review table (doc/), the bit-exact reference model
and ten vector runs (model/, tests/cases/), the full RTL (rtl/), the self-checking testbench
(tb/), constraints for both modes (constraints/), synthesis, floorplan, power grid, scan,
placement, clock trees, routing, ECO and GDS (flow/, tools/), the rule, clock, floorplan and
SLVT checks (scripts/), and line and branch coverage at 90% or more.

Open, each listed in signoff/pending with its figure:
- Mutants: 25 of 30 caught (26 needed); control logic 18 of 20 (passes).
- One scan chain ends on the core reset synchronizer's first stage (crossings).
- 14 slew misses on the `scan_en` net, which has no buffer tree yet (electrical).
- 29,567 router markers between supply wires and the reserved-track blockages, and VDD to VSS
  spacing on M8. Signal nets are clean and the sign-off routing check passes, but the DRC deck
  has not been run on route2.
- The size is 1.6 times the 84,000-cell estimate; see runs/runs.rst and the specification's
  section Size.
- Not yet written: the scan shift simulation through every chain and the four-state reset check
  in the simulator. CI proves the synthesized netlist equal to the RTL, and the routed netlist is
  held to it only by the sign-off command's equiv check, which CI does not run.

RTL freeze: the RTL of commit 8b2b4b3 is frozen. A later RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command is `make test` (CI runs it through `.ci/run`). It regenerates the vectors and
compares them, runs the sign-off command's lock, design, bench and mutant checks, builds the
layout from synthesis to GDS, and checks the floorplan, the routed results against
signoff/pending, the constraints on the placed layout and the equivalence of the synthesized
netlist with the RTL. `make back-end` alone builds the layout (under three minutes on 8
threads), `make bench` runs the testbench, and `make signoff`-style whole runs are
`signoff run signoff/irbis_cfr.toml`.

Build outputs go to `build/`, which should be a link to a folder outside the checkout.

The project needs the sign-off command `signoff`, the OpenROAD flow scripts' ASAP7 platform
(`$FLOW_HOME`), Verilator, Python 3, KLayout and the team's synthesis, layout, simulation and
equivalence tools, which tools/README.rst names with their versions and the steps they run.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface.rst, design_review.rst |
| rtl/ | RTL, one module per file |
| tb/ | testbench and the corrected SRAM and clock gate models for simulation |
| model/ | reference model and vector generator |
| tests/cases/ | generated vectors, one folder per bench run |
| constraints/ | SDC for modes func and shift |
| flow/ | layout scripts and their make rules |
| tools/ | tool-specific make include, synthesis script, hooks and notes |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records and the layout picture |
