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

*Routed layout, routing usage shown: SRAMs in an L along the south and east
edges, logic in the west, tap pins on the west edge. The picture was made
from run release-1's routed database, which run release-1.0 rebuilt
identically.*

## Release 1.0

Release 1.0 is commit 32de1f7 (the repository keeps no tags). Run release-1.0 built it
with `make signoff THREADS=7` in a fresh clone, from synthesis to the
hand-off views in one run, and ended with SIGNOFF PASS (29 checks
passed; not applicable: frozen, rebuilt, levels, faults, record). `make release` (`signoff run --release`) on the
same build ended with SIGNOFF PASS too (30 checks passed), nothing open.
The locked limits were copied beside the clone, so the lock check ran in
both. On a block of over
10,000 cells `--release` leaves out the kit's extra DRC rules, which the
plain run includes and passed. The project's own checks passed in the same
run: the scan flush through all eight chains, the four-state check on the
synthesized and the final netlist, the enable slack at both corners and the
floorplan check. The release-1.0 record (runs/release_1_0.rst) gives the
runs, excerpts of the timing reports and the hand-off checks.

The hand-off views are built by `make views` in `build/flow/views/`: the
routed GDS, the abstract LEF, the gate netlist, SPEF at the slow and fast
corners, stand-alone SDC of both modes, Liberty timing models of both modes
at both corners, and timing reports of each mode and corner. The
integration notes (doc/integration.rst) say how to load and use them.

Known limits of the release:

* The SRAMs are black boxes to DRC and LVS, which check only their edges
  and connections. Paths into and out of them rest on the kit's Liberty
  model.
* The kit's density rules were not run, and the block has no metal or
  active fill. The chip's fill must meet the density rules, and the block
  must be timed again with it.
* The standard cells are timed with the Liberty of the OpenROAD flow's IHP
  SG13G2 platform (revision 0.1.3), which the sign-off command reads. The
  kit's own standard-cell Liberty is revision 0.1.4. Timed with it in a
  project session on release-1's final database, functional setup at slow
  is +0.189 ns and hold +0.055 ns (slow) and +0.061 ns (fast), so the block
  also passes with it, with less margin (integration notes, section 2.2).
  Sign-off did not run with 0.1.4.
* Notes that sign-off printed in run release-1.0: equivalence and the rtl
  check compare the netlists with `scan_en` and `test_mode` low only, and
  leave the `scan_out` pins out. The rtl check rests 150 of 18,032 compare
  points (the tone curve's products) on 20,000 random cycles instead of a
  proof. The crossing check does not search the shift mode, and takes the
  listed `rst_n` scheme of test mode as written. Power comes from a run
  without cell delays, so glitch power is left out. The extraction rules
  are nominal, and the slow and fast corners scale their capacitance by
  1.12 and 0.88. The router's checker skips some LEF58_ENCLOSURE rules of
  the LEF. Antenna diodes count as capacitance and not as fanout.

## Release 1.1

Release 1.1 adds the frame cause bits: word 1 [18:16] of the frame record
shows which of the gross, bucket and status overflow causes were raised
for that frame (interface specification, section 7.3; release 1.0 drives
zero there). It is an all-layer functional ECO on release 1.0's final
database, which `make signoff` still rebuilds unchanged. Release 1.0's RTL,
bench, model, constraints and flow scripts stay as they are: the RTL, bench
and model changes are patches in `eco/` that `make -C eco src` applies to a
copy in `build/eco1/src`, and the ECO's stages are scripts in `eco/`.

The stages, in `eco/Makefile`: the frozen synthesis script on the patched
RTL; `eco/patch_netlist.py`, which finds the registers whose next state
changed by comparing the resynthesized netlist with the database on random
values, drives the changed FIFO data trees anew at their roots, taps
existing nets that z3 proves equal and copies only gates without an equal,
adds the three new flops as scan flops on existing chains and clock-tree
leaves, and sweeps the dead gates; `eco/place.tcl`, which places the new
cells with every other cell locked; routing of the changed nets with every
other wire in place, and rounds of extraction, repair and routing, each in
a session of its own (`eco/route.tcl`, `eco/extract.tcl`,
`eco/repair.tcl`); the frozen table (`eco/frozen_except.py`); then the
flow's own finish and views stages on the ECO's database.

Run eco1-a (release 1.1 record, runs/release_1_1.rst) added 14 cells in
the patch (3 flops, 11 gates) against 532 gates and 3 flops in the changed
cones of the resynthesized netlist, removed 3, and tapped 13 existing nets.
Routing changed 38 nets and 14 neighbours with no router violation left.
One repair round added 27 buffers and resized 13 cells, and its routing
changed 90 nets and 19 neighbours. In all the sign-off's frozen check
counts 41 cells added, 3 removed, 13 resized (8 of them moved) and 157 nets
rerouted. A second build of the same stages was identical byte for byte.

Sign-off of level `velvetleaf_lsc_eco1` (signoff/velvetleaf_lsc_eco1.toml:
the locked limits, the patched design, the resynthesized netlist, a frozen
table against release 1.0's final database, and goals on cells added and
nets rerouted) ended with SIGNOFF PASS in run eco1-a (30 checks passed; not
applicable: rebuilt, levels, faults, record), DRC with the kit's extra rules
included. Equivalence proved the ECO database against the resynthesized
netlist. The project's scripts passed on the ECO database in the same run:
scan flush through all eight chains (5,368 flops, three chains now 672
long), the four-state check on the resynthesized and final netlists, enable
slack at both corners, and the floorplan check. Figures of run eco1-a beside
release 1.0's:

| Figure | Release 1.0 (runs release-1.0, release-1.1) | Release 1.1 (runs eco1-a, release-1.1) |
|---|---|---|
| Setup, func, slow / typical / fast | +0.452 / +2.032 / +2.808 ns | +0.474 / +2.024 / +2.804 ns |
| Hold, func, slow / typical / fast | +0.102 / +0.135 / +0.096 ns | +0.102 / +0.134 / +0.098 ns |
| Setup, shift, slow | +27.946 ns | +27.945 ns |
| Hold, shift, slow / typical / fast | +0.102 / +0.134 / +0.096 ns | +0.102 / +0.134 / +0.098 ns |
| Cells without fill | 35,487 | 35,526 |
| Power on the workload | 44.7 mW | 44.8 mW |
| Static IR drop, worst rail | 0.16% | 0.16% |
| Cells added / removed / resized / moved | | 41 / 3 / 13 / 8 (goal: at most 535 added) |
| Nets rerouted | | 157 (goal: at most 613) |

Release 1.1 is commit 2e097cc. Run release-1.1 built it with `make signoff
THREADS=7` in a fresh clone with an empty build folder, both levels from
synthesis, in 145 minutes (release 1.0 to its views 30, the ECO to its views
15, the two sign-off runs side by side and the scripts 100). Both levels
ended with SIGNOFF PASS (`velvetleaf_lsc`: 29 checks passed;
`velvetleaf_lsc_eco1`: 30 passed), DRC with the kit's extra rules, and the
project's scripts passed on both final databases. The figures equal those of
runs release-1.0 and eco1-a, and runs/signoff.csv came out unchanged.
Release 1.0 came out identical to run release-1.0 at every stage through GDS
and every view, with its record's digests (finish DEF c37c0eea23bbfaa8, GDS
61e65fef6a6cd0c8); release 1.1 came out identical to run eco1-a at every
stage from the patch to GDS and the views. `make release` on the same build
ended with SIGNOFF PASS for both levels too (30 and 31 checks passed, the
record check among them; DRC without the kit's extra rules, as `--release`
does on a block of over 10,000 cells), in 12 minutes. The release 1.1 record
(runs/release_1_1.rst, section 6) has the run.

Not covered by any test: a cause raised in the very cycle in which a frame
record enters the FIFO (interface specification, section 9), which no port
stimulus can produce without an underrun (test plan, section 7).

After the release commit, commit 9238921 gave the release 1.1 bench patch
the test geometry (test plan, section 7), which catches four of seven mutants that
extra draws (seeds 2 and 3) had left in release 1.0's logic. It changes the
ECO level's bench only, not its RTL, netlists or layout. In run geometry-a
the ECO level passed `signoff run --only design,bench,coverage,mutants` and
`--only gatesim` with it (gate runs on run release-1.1's netlists), and the
extra draws then caught 29 of 30 (seed 2) and 18 of 20 control mutants (seed
3).

Release 1.0's bench sends at most 20 tile columns, so that one bench serves
every allowed `TILES_PER_ROW`; at the built value of 24, tile sets 20 to 23
were never simulated, and that bench stays locked with this gap. Commit
d1e18b6 closes it in release 1.1's bench: `eco/design.json` gives the bench
the block's `TILES_PER_ROW` as a define, and new checks send a 1920-pixel
frame with differences in all 24 tile columns, a frame whose partial last
column is the 24th, and 256 tile rows (test plan, section 7). Commit e8ebb1f
added a fault-injection run of the tag cause on release 1.1's RTL (`make
eco1-tag-fault`, in `make test`). Neither changes an RTL, netlist, layout or
flow file. In run geometry-b the ECO level passed bench (twelve runs),
coverage (lines 551 of 551, branches 198 of 199), mutants (30 of 30, 20 of
20) and gate simulation (24 of 24), and the extra draws caught 29 of 30 with
seed 2 and 19 of 20 control mutants with seed 3; the tile set 22 survivor is
caught (record "Release 1.1: bench at every tile column, tag faults").

Run release-1.1b built commit d1e18b6 with `make signoff THREADS=7` in a
fresh clone with an empty build folder and signed both levels off with the
new bench: SIGNOFF PASS for `velvetleaf_lsc` (29 checks passed) and for
`velvetleaf_lsc_eco1` (30 passed; its bench ran the new checks on the RTL
and gate simulation on both of its netlists, 24 of 24), DRC with the kit's
extra rules, and the project's scripts passed on both final databases. Both
levels came out identical to run release-1.1 through GDS and every view, so
every figure above stands and runs/signoff.csv came out unchanged. `make
release` on the same build passed on both levels too (30 and 31 checks
passed, the record check among them). The run took 165 minutes, and `make
release` 17 more (record "Release 1.1: bench at every tile column, tag
faults", section 5).

## Targets and results

The figures below come from run release-1.0 (commit 32de1f7), the
whole `signoff` run in it unless the last column names another run. Run
release-1.1 (commit 2e097cc) rebuilt release 1.0 identical through GDS and
gave the same sign-off figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C | 8.978 ns, 270 ps uncertainty, 5% OCV, extracted | WNS +0.452 ns (func), +27.946 ns (shift) | release-1.0 |
| Hold at slow and fast corners | 50 ps uncertainty | WNS +0.102 ns slow, +0.135 ns typical, +0.096 ns fast (func); +0.102, +0.134, +0.096 ns (shift) | release-1.0 |
| Modes | functional, scan shift at 25 MHz | both timed at all three corners, slack passes | release-1.0 |
| Tap input delay | 3.6 ns | constrained, worst tap slack +3.373 ns setup (slow), +0.115 ns hold (fast) | release-1.0 |
| Status and fault output delay | 4.5 ns | constrained, worst status output slack +2.297 ns setup (slow), +0.124 ns hold (fast) | release-1.0 |
| Throughput | 960 cycles for a 1920-pixel line | 960 | release-1.0, bench workload |
| Gross fault latency | at most 12 cycles | 3 cycles | release-1.0, bench errors |
| Stall enable slack | reported on its own | setup +0.888 ns from beat and advance nets, +2.844 ns at the gate and read enables (slow); hold +0.316 ns (fast) | release-1.0, `enable_slack.py` |
| Stall result | no fault on a clean stream with random stalls, RTL and netlist | passes on RTL and on the synthesized and final netlists (runs stalls, seeds 1 and 2, four starts each) | release-1.0, bench and gatesim |
| Outline | 1.6:1, long edge west, 52% start | die 1587.84 x 2532.60 um (4,021,364 um2, goal at most 4,021,364), core 1567.68 x 2509.92 um, aspect 1.601, 51.95% | release-1.0 |
| Size | about 31,000 cells, six SRAMs | 31,331 placed before the clock tree at `TILES_PER_ROW` = 24; 35,487 routed without fill | release-1.0 |
| Scan and clock gating | full scan, clock gating | 8 chains, 5,365 flops, flush passes; 130 clock gates | release-1.0, `scan_flush.py` |
| Signal layers | Metal1 to Metal5 | routing check passes, no overflow, 0 router violations | release-1.0 |
| Power grid | Metal5 and TopMetal1 | grid check passes | release-1.0 |
| Static IR drop | at most 3% per rail | 0.16% VDD (1.95 mV), 0.10% VSS | release-1.0 |
| Power | reported | 44.7 mW on the workload | release-1.0 |
| DRC and LVS | kit's decks, no waiver | DRC (main and extra rules) and LVS pass; density rules not run | release-1.0 |
| Hand-off views | stand alone | each mode and corner read back from netlist, SPEF and hand-off SDC alone, slack within 4 ps of the flow's; abstract check passes | release-1.0, `make views` |
| Repeatability | (project goal) | release-1.0 identical to release-1 and pre-1.0 through GDS, and to pre-1.0 in every view but one reworded header line of the SDC files | release-1.0, `compare_builds.py` |

The stall result: with random stalls on the raw tap, the main tap, both, and
a random `sts_tready`, `fault` stays low and every tile count is zero on the
clean frames, on the RTL and on both netlists (test plan, section 3).

## Status

Release 1.1 is signed off: run release-1.1 (commit 2e097cc) gave SIGNOFF
PASS for `velvetleaf_lsc` and `velvetleaf_lsc_eco1` with `make signoff` from
a fresh clone, the project's scripts passed on both final databases, and
`make release` (`signoff run --release`, nothing open) passed on both levels
on the same build. Run release-1.1b (commit d1e18b6) did the same with the
release 1.1 bench that checks every tile column of the built configuration,
and rebuilt both levels unchanged. Release 1.0 is signed off: run release-1.0 gave SIGNOFF
PASS with `make signoff` from a fresh clone, and `signoff run --release`
passed on the same build. The flow's own final slack equals sign-off's to
the picosecond at every corner and mode (release-1 record, section 4), and
the hand-off constraints read alone give the same slack within 4 ps.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review
table (doc/design_review.rst), the reference model and its tests, the RTL
(frozen, below), the testbench (twelve runs holding fourteen tests, 100% of
lines and 196 of 197 branches, all 30 and all 20 mutants caught; release
1.1's, twelve runs holding nineteen tests, 551 of 551 lines and 198 of 199
branches), the fault-injection run of the tag cause, the
constraints of both modes, the flow from synthesis through scan, power
grid, placement, clock tree, routing and the ECO rounds to GDS, the
stand-alone hand-off views and their checks, and the integration notes.

Open and not checked:

* Release 1.0's own ECO stage (flow/eco.tcl, frozen with the release)
  still removes every signal wire in each round. Release 1.1's ECO stages
  route only the changed nets, with extraction, repair and routing in
  sessions of their own, and ran two repair rounds to their end on release
  1.0's database (release 1.1 record, section 4).
* Two mutants from extra draws (seeds 2 and 3) of the ECO level survive
  the bench, both in release 1.0's logic: SRAM slot 3's write register
  stuck at 1 (no port-level difference found, no proof run) and the read
  side's `active` flag without reset (the bank copy sets it again before any
  read can issue; a copy of the RTL without the reset passed every run).
  Sign-off's own draw catches 30 of 30 and 20 of 20 (test plan, section 7).
* No test reaches the collision row of a cause raised in the cycle of a
  frame record's push (test plan, section 7).
* After routing, the flow counts two nets at nine loads against Liberty's
  fanout limit of 8, from antenna diodes, and the views' reports show one of
  them. Sign-off counts the diodes as capacitance and not as fanout, and
  its electrical check passes.
* Release 1.0's locked bench does not cover tile sets 20 to 23, the tag
  cause or tile rows beyond 255. Release 1.1's bench covers the tile sets
  and 256 tile rows, and the fault-injection run the tag cause; it flips
  word 16 of a line in one geometry only. No run covers `test_mode` with
  `scan_en` high, and no test patterns were generated (test plan, sections
  5 and 7).
* The limits' planned size is 62,000 cells, twice the requirements' figure
  of about 31,000. The size check bounds the synthesized cells at 1.5 times
  the planned figure, so it passes on the block (26,886 counted) but does
  not hold it near 31,000. No row can stand in signoff/pending for it,
  because nothing fails under it.
* The limits of the release above: density, fill, the SRAMs as black boxes,
  the Liberty revision and sign-off's notes.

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
| Python 3 with pytest and NumPy | Reference model, its tests, the project's checks and the ECO's netlist patch |
| z3 | Proofs of the ECO's tapped nets and changed registers |
| `patch` | Applies the release 1.1 patches to a copy of the RTL, bench and model |

The standard cells' LEF, Liberty and GDS and the technology LEF are read in
place from the OpenROAD flow's IHP SG13G2 platform
(`$FLOW_HOME/platforms/ihp-sg13g2`), as the sign-off command reads them. The
SRAM's views come from the kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | Does |
|---|---|
| `make test` | The test command of continuous integration: model tests, `signoff` lock, design, bench, coverage and mutants of both levels, the tag fault-injection run, the flow through placement, the floorplan check, the early sign-off run and the project scripts on the placed database |
| `make signoff` | Every stage to GDS and the hand-off views of release 1.0 in `build/flow/`, the ECO of release 1.1 and its views in `build/eco1/`, then `signoff run` and the project's checks on both final databases, the two levels side by side at `THREADS` each (several hours) |
| `make release` | `signoff run --release` on both builds side by side, in `build/signoff_release/` and `build/signoff_release_eco1/` |
| `make eco1-views` | Release 1.0's views, then the ECO (`make -C eco views`: patched sources, synthesis, patch, placement, routing and repair rounds, frozen table, finish and views) |
| `make eco1-bench-check` | The ECO level's lock, design, bench, coverage and mutants |
| `make eco1-tag-fault` | Tag bits flipped in the line-buffer SRAM model on release 1.1's RTL (`tests/fault/`) |
| `make views` | The flow to the hand-off views only, with their checks |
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
| `tests/` | Model tests, project-script tests, `cases/` with the project's own test inputs, `fault/` with the tag fault-injection run |
| `eco/` | Release 1.1: the RTL, bench and model patches, the ECO's model vectors, its design file and its stages (`eco/Makefile`) |
| `constraints/` | SDC of both modes |
| `flow/` | The team's OpenROAD and Yosys flow under make, ECO stage included |
| `scripts/` | Project checks (floorplan, scan flush, four-state check, enable slack, IR feed points), build comparison, run-table rows, slack correlation |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Plan, interface, review table, integration notes, layout pictures |
| `runs/` | Run table, sign-off figures and run records |
