# Velvetleaf-LSC

Velvetleaf-LSC is the lockstep checker of a front-camera image pipe, hardened
as one flat block on IHP SG13G2 at 111.375 MHz. It observes the raw input tap
and the main-output tap of the pipe, recomputes demosaic, white balance and
tone for every pixel in a reduced-precision shadow pipe, two pixels per cycle,
and compares the result with the main pipe's output. Differences over
tolerance are counted in tiles and reported on a 32-bit AXI4-Stream status
stream, and a level fault flags gross differences, a full leaky bucket and
protocol errors. Six 1024x32 two-port SRAMs hold the raw lines.

<img src="doc/layout_placed.png" alt="Placed layout" width="300">

*Placed layout (run place-t20-c): SRAMs in an L along the south and east
edges, logic in the west, tap pins on the west edge.*

## Targets and results

The figures below come from commit 2bd1dd6 and the runs named in the last
column. Timing at placement uses estimated parasitics and ideal clocks, so it
is an estimate, not a sign-off figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C, 5% OCV | 8.978 ns, 270 ps uncertainty | WNS +0.072 ns after placement | place-t20-c |
| Hold at slow and fast corners | 50 ps uncertainty | not repaired yet (before the clock tree) | place-t20-c |
| Throughput | 960 cycles for a 1920-pixel line | 960 | bench, workload |
| Gross fault latency | at most 12 cycles | 3 cycles | bench, errors |
| Tap input delay | 3.6 ns | constrained, met at placement | place-t20-c |
| Status and fault output delay | 4.5 ns | constrained, met at placement | place-t20-c |
| Outline | 1.6:1, long edge west, 52% start | 1567.68 x 2509.92 um core, 1.601, 51.94% | place-t20-c |
| Size | about 31,000 cells, six SRAMs | 33,410 placed cells before the clock tree | place-t20-c |
| Stall enable slack | reported on its own | beat to gate enables +4.497 ns, worst path from beat +2.840 ns | place-t20-c |
| Stall result | no fault on a clean stream with random stalls | passes on RTL | bench, stalls |
| Routed timing, extracted | setup and hold met at both corners | setup -1.125 ns slow, hold -0.193 ns fast (not met) | route-1 |
| Signal layers | Metal1 to Metal5 | routed on Metal2 to Metal5, no overflow, 0 router violations, LVS passes | route-1 |
| Power grid | Metal5 and TopMetal1 | built, grid check passes | route-1 |
| Static IR drop | at most 3% per rail | not analysed yet (the power check did not run) | route-1 |

## Status

The block is not signed off. `signoff` was run whole once on route-1 and
stopped before DRC finished; every failing item stands in `signoff/pending`
with its figure, and runs/route_1.rst gives the causes.

Closed: the specification (doc/plan.rst, doc/interface.rst), the review table
(doc/design_review.rst), the reference model and its tests, the full RTL, the
testbench (twelve runs, all passing, with mutants and coverage passing), the
constraints of both modes, and the flow through floorplan, scan replacement,
power grid and placement, whose early sign-off run passes.

Also closed: the scan flush through all eight chains and the four-state reset
check (each shown to fail on a bad input), and the flow stages for clock
tree, global and detailed routing, fill, GDS and hand-off views (route-1:
no overflow, 0 router violations, routing, antenna and LVS checks pass).

Open: routed timing (setup -1.125 ns at slow in the crowded tone-curve region,
hold misses at every corner), slew, capacitance and clock-slew misses, the
checks that could not read route-1's netlist (tie cells and nets named alike,
fixed in the flow since), power and IR drop, DRC, and the RTL freeze. `TILES_PER_ROW` is 20 and the placed count
is about 8% over the planned 31,000 cells at the smallest allowed value (see
doc/plan.rst, section 4.7).

## Tools

The project needs the tools below on the path. `signoff`, the installed
sign-off command, is the project's sign-off: only its SIGNOFF PASS counts as
signed off.

| Tool | Use |
|---|---|
| `signoff` | Sign-off checks (`signoff help`) |
| Yosys with `read_slang` | Synthesis |
| OpenROAD | Floorplan, placement, timing |
| Verilator | Testbench and lint |
| Icarus Verilog | Four-state reset check |
| KLayout | GDS |
| Python 3 with pytest | Reference model and its tests |

The IHP SG13G2 kit is read in place from `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | Does |
|---|---|
| `make test` | The test command of continuous integration: model tests, `signoff` lock, design, bench, coverage and mutants, the flow through placement, the floorplan check and the early sign-off run |
| `make place` | The flow through placement, into `build/flow/` |
| `make -C flow image` | The placed layout picture |

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `velvetleaf_lsc` |
| `tb/` | Testbench and its test plan |
| `model/` | Bit-exact reference model and the vector generator |
| `tests/` | Model tests, `cases/` with the project's own test inputs |
| `constraints/` | SDC of both modes |
| `flow/` | The team's OpenROAD and Yosys flow under make |
| `scripts/` | Project checks (floorplan, scan flush, four-state check, IR feed points) |
| `signoff/` | Sign-off configuration and the specification's limits |
| `doc/` | Plan, interface, review table, integration notes |
| `runs/` | Run table and records |
