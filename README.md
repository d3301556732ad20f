# Velvetleaf-LSC

Velvetleaf-LSC is the lockstep checker of a front-camera image pipe, hardened
as one flat block on IHP SG13G2 at 111.375 MHz. It observes the raw input tap
and the main-output tap of the pipe, recomputes demosaic, white balance and
tone for every pixel in a reduced-precision shadow pipe, two pixels per cycle,
and compares the result with the main pipe's output. Differences over
tolerance are counted in tiles and reported on a 32-bit AXI4-Stream status
stream, and a level fault flags gross differences, a full leaky bucket and
protocol errors. Six 1024x32 two-port SRAMs hold the raw lines.

<img src="doc/layout_routed.png" alt="Routed layout" width="300">

*Routed layout of run release-1, routing usage shown: SRAMs in an L along the
south and east edges, logic in the west, tap pins on the west edge.*

## Targets and results

The figures below come from run release-1, `make signoff THREADS=7` in a
fresh clone, at commit 7fb307c (the release-1 record says how the clone
moved from commit 0c56c1e to 7fb307c during the run), and from the whole
`signoff` run in it unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C | 8.978 ns, 270 ps uncertainty, 5% OCV, extracted | WNS +0.452 ns (func), +27.946 ns (shift) | release-1 |
| Hold at slow and fast corners | 50 ps uncertainty | WNS +0.102 ns slow, +0.134 ns typical, +0.096 ns fast, both modes | release-1 |
| Modes | functional, scan shift at 25 MHz | both timed at all three corners, slack passes | release-1 |
| Tap input delay | 3.6 ns | constrained, slack passes | release-1 |
| Status and fault output delay | 4.5 ns | constrained, slack passes | release-1 |
| Throughput | 960 cycles for a 1920-pixel line | 960 | bench, workload |
| Gross fault latency | at most 12 cycles | 3 cycles | bench, errors |
| Stall enable slack | reported on its own | setup +0.888 ns from beat and advance nets, +2.844 ns at the gate and read enables (slow); hold +0.316 ns (fast) | release-1, `enable_slack.py` |
| Stall result | no fault on a clean stream with random stalls, RTL and netlist | passes on RTL and on the synthesized and final netlists (runs stalls, seeds 1 and 2, four starts each) | bench, gatesim |
| Outline | 1.6:1, long edge west, 52% start | die 1587.84 x 2532.60 um (4,021,364 um2, goal at most 4,021,364), core 1567.68 x 2509.92 um, aspect 1.601, 51.95% | release-1 |
| Size | about 31,000 cells, six SRAMs | 31,331 placed before the clock tree at `TILES_PER_ROW` = 24; 35,487 routed without fill | release-1 |
| Scan and clock gating | full scan, clock gating | 8 chains, 5,365 flops, flush passes; 130 clock gates | release-1, `scan_flush.py` |
| Signal layers | Metal1 to Metal5 | routing check passes, no overflow, 0 router violations | release-1 |
| Power grid | Metal5 and TopMetal1 | grid check passes | release-1 |
| Static IR drop | at most 3% per rail | 0.16% VDD (1.95 mV), 0.10% VSS | release-1 |
| Power | reported | 44.7 mW on the workload | release-1 |
| DRC and LVS | kit's decks, no waiver | DRC and LVS pass (density rules not run, below) | release-1 |
| Repeatability | (project goal) | two fresh builds of commit 7fb307c identical through GDS and the views | release-1, release-1b |

## Status

`make signoff THREADS=7` in a fresh clone (run release-1, commit 7fb307c)
ended with SIGNOFF PASS: 28 checks passed; lock, frozen, rebuilt, levels,
faults and record do not apply (lock because the clone has no locked copy
beside it; in the checkout the lock check passes). Setup and hold have at
least +0.096 ns at every corner and mode, and the flow's own final slack
equals sign-off's to the picosecond. The project's checks passed in the same
run: the scan flush through all eight chains, the four-state check on the
synthesized and the final netlist, the enable slack at both corners and the
floorplan check. A second fresh build of the same commit (release-1b) is
identical to it through GDS and the views. The release-1 record
(runs/release_1.rst) gives the runs, runs/signoff.csv the sign-off figures
and runs/runs.csv the stages.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the reference model and its tests, the RTL
(frozen, below), the testbench (twelve runs, 100% of lines and 98.98% of
branches, all 30 and all 20 mutants caught), the constraints of both modes,
and the flow from synthesis through scan, power grid, placement, clock tree,
routing and the ECO rounds to GDS and the hand-off views, which repeats
exactly between two fresh builds.

Open and not checked:

* Each ECO round removes every signal wire and routes the block again
  (about ten minutes a round). Routing only the repaired nets failed twice
  with 306,191 router violations, because those sessions had extracted the
  block, which drops the router's patch wires. Without extraction in the
  routing session (eco-try-3) the router reached 3 violations in four
  passes and 2.8 minutes; the stage does not work that way yet (release-1
  record, section 3.2).
* A second round of ECO repair, on a block that an earlier round routed,
  stopped with RSZ-0074 in two runs (release-1 record, section 3.3).
  Release-1 met the margins after one round, so the stage's second round
  has not run to its end.
* After routing, the flow counts two nets at nine loads against Liberty's
  fanout limit of 8, from antenna diodes. Sign-off counts the diodes as
  capacitance and not as fanout, and its electrical check passes.
* Release-1 was not one uninterrupted run: it was stopped three times in
  the ECO stage, and its clone moved over three commits that change only
  that stage, while the stages through detailed routing stood from the
  fresh start. A second fresh build (release-1b) of the last commit is
  identical to it through GDS and the views. The run started two and a
  quarter hours into its session, not at the start.
* The kit's density rules were not run (sign-off notes it), and the block
  has no metal or active fill. The chip's fill must meet them.
* The SRAMs are black boxes to DRC and LVS. Sign-off's rtl check rests 150 of
  18,032 compare points (the tone curve's products) on 20,000 random cycles
  instead of a proof. Power comes from a run without cell delays, so glitch
  power is left out.

## RTL freeze

The RTL is frozen at commit a514de9 with `TILES_PER_ROW` = 24. The
outline is fixed from then on: die 1587.84 x 2532.60 um (4,021,364 um2),
core 1567.68 x 2509.92 um (3,934,751 um2), 51.95% utilization at the
floorplan, aspect 1.601 (design plan, section 6). A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit.

## Tools

The project needs the tools below on the path. `signoff`, the installed
sign-off command, is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

| Tool | Use |
|---|---|
| `signoff` | Sign-off checks (`signoff help`) |
| Yosys with `read_slang` | Synthesis |
| OpenROAD | Floorplan, placement, clock tree, routing, extraction, timing |
| Verilator | Testbench, lint and scan flush |
| Icarus Verilog | Four-state reset check |
| KLayout | GDS |
| ImageMagick `convert` | Layout pictures (palette and size) |
| Python 3 with pytest | Reference model, its tests and the project's checks |

The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | Does |
|---|---|
| `make test` | The test command of continuous integration: model tests, `signoff` lock, design, bench, coverage and mutants, the flow through placement, the floorplan check, the early sign-off run and the project scripts on the placed database |
| `make signoff` | Every stage to GDS and the hand-off views in `build/flow/`, then `signoff run` and the project's checks on the final database (several hours) |
| `make views` | The flow to the hand-off views only |
| `make place` | The flow through placement |
| `make scan-flush`, `make xcheck`, `make enable-slack` | One project check on the placed database or the synthesized netlist |
| `make -C flow image image-routed` | The layout pictures |
| `python3 scripts/compare_builds.py A B` | Two build folders compared stage by stage through GDS and the views |
| `python3 scripts/stage_rows.py build/flow --run NAME --commit SHA` | Run-table rows of a build |
| `python3 scripts/correlation.py build/flow/views REPORT.json` | The flow's final slack against sign-off's |

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes. `THREADS` defaults to 7, so that two builds fit the
machine's 15 cores side by side; results were the same at 7 and 8 threads
where compared (release-1 record, section 2.3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `velvetleaf_lsc` |
| `tb/` | Testbench and its test plan |
| `model/` | Bit-exact reference model and the vector generator |
| `tests/` | Model tests, project-script tests, `cases/` with the project's own test inputs |
| `constraints/` | SDC of both modes |
| `flow/` | The team's OpenROAD and Yosys flow under make, ECO stage included |
| `scripts/` | Project checks (floorplan, scan flush, four-state check, enable slack, IR feed points), build comparison, run-table rows, slack correlation |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Plan, interface, review table, integration notes, layout pictures |
| `runs/` | Run table, sign-off figures and run records |
