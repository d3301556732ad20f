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
from run release-2.0e's routed database (commit 3deae70).*

## Releases

The table below gives each release, the commit that builds it and the run
that signed it off. The repository keeps no tags.

| Release | Commit | Content | Sign-off run | State |
|---|---|---|---|---|
| 1.0 | 32de1f7 | The block as specified | release-1.0 | SIGNOFF PASS, `make release` passed |
| 1.1 | d1e18b6 | Frame cause bits (interface specification, section 7.3), an all-layer functional ECO on release 1.0's final database, as level `velvetleaf_lsc_eco1` | release-1.1b | SIGNOFF PASS on both levels, `make release` passed |
| 2.0 | 3deae70 | Release 1.1's function folded into the RTL, base layers re-spun on the same outline, pins, macro placement and limits, clock network rebuilt and registers gated for power | release-2.0e | SIGNOFF PASS with both power goals, release run passed |
| 3.0 | in progress | Derivative level `velvetleaf_lsc_1p` with six single-port 512x64 line buffers and an outline about 30% smaller, beside the base level as released | none yet | RTL, tests, specification and flow landed; `make signoff` builds both levels, the base passes, and the derivative's sign-off reads SIGNOFF OPEN on three listed misses: setup by 0.211 ns, one antenna rule and the power goal (36.279 mW against 31.6) (runs clean-3c, clean-1p-c) |

Release 2.0 is the signed-off release: run release-2.0e built commit
3deae70 with `make signoff THREADS=7` in a fresh clone with an empty build
folder and gave SIGNOFF PASS, and the release run (`signoff run --release`,
the command of `make release`) passed on the same build. It was run
directly, because a stray make at another thread count had changed the
flow's stamps during the run (record "Release 2.0: outline, register gating
and sign-off", section 5).
The commits after 3deae70 change only records and documents.

Each release is rebuilt from its own commit in an empty checkout, with the
specification's locked limits in place for the lock check. Release 1.0's
and release 2.0's `make signoff` build their one level; release 1.1's builds
release 1.0 and then its ECO level on release 1.0's final database, and
signs off both.

```
git clone REPOSITORY lsc-1.0 && cd lsc-1.0 && git checkout 32de1f7
make signoff THREADS=7 && make release THREADS=7

git clone REPOSITORY lsc-1.1 && cd lsc-1.1 && git checkout d1e18b6
make signoff THREADS=7 && make release THREADS=7

git clone REPOSITORY lsc-2.0 && cd lsc-2.0 && git checkout 3deae70
make signoff THREADS=7 && make release THREADS=7
```

Run release-1.1b took 165 minutes for release 1.1's `make signoff` and 17
for `make release`, and came out identical to the first release 1.1 run
through GDS and every view (records "Release 1.0: stand-alone hand-off
views and release", "Release 1.1: functional ECO on release 1.0" and
"Release 1.1: bench at every tile column, tag faults"). Run release-2.0e
took 198 minutes for `make signoff`, with the stray stages and a first release run beside it, and 19 minutes for the release run.

## Release 2.0

Release 2.0 keeps release 1.1's function and recovers power in the clock
network. On release 1.1's workload the clock network took 18.0 of 44.8 mW
(run release-1.1b). The project's own goals in `signoff/velvetleaf_lsc.toml`
are `power_mw` at most 38.0 and `clock_power_mw` at most 12.0 on the same
workload, with every limit of the specification held. Release 2.0 draws
31.594 mW, 5.504 mW of it in the clock network (run release-2.0e).

Commit fbf86d8 folds release 1.1 into the base. `rtl/` and `model/` then
equalled release 1.1's patched copies byte for byte (`cmp` against commit
d1e18b6 with its patches applied), `tb/` is release 1.1's bench reading
`tests/cases/vectors`, which the folded model regenerates equal to release
1.1's vectors, and `design.json` gives the bench the block's
`TILES_PER_ROW` of 24 as a define. The ECO level and its stages left the
head. Run fold-a (`signoff run --only lock,design,bench,coverage,mutants`
on commit fbf86d8) gave the figures of release 1.1's run geometry-b: bench
15 of 15 items (twelve runs), lines 551 of 551, branches 198 of 199,
mutants 30 of 30 and control mutants 20 of 20.

Run power-1.1 split release 1.1's power by cause on its rebuilt signed-off
database (record "Release 1.1: where the clock power goes",
`scripts/clock_power.py`). The tree builder had chosen `sg13g2_buf_16` for
1,688 of the tree's 1,851 buffers, and registers that hold while their
clock runs drew about 2.4 mW at their clock pins.

The flow builds its own clock tree (`flow/clock_tree.tcl`, design plan,
section 5.1): leaves of `sg13g2_buf_4` with at most eight registers, a
middle level, each clock gate moved among its sinks with a buffer beside
it, an H-tree of depth 3 above the gates, repeaters every 440 um and one
SRAM clock trunk (record "Release 2.0: a clock tree for power", runs tree-0
to tree-9 and release-2.0a). 142 of the 149 registers that the baseline
found clocked while they hold on a rare load enable moved behind eleven new
clock gates on those enables (design plan, section 5.2, run gate-a: bench
15 of 15, lines 558 of 558, branches 198 of 198, mutants 30 of 30 and 20 of
20). The floorplan holds release 1.0's outline (`CORE_WIDTH`,
`CORE_HEIGHT`). The ECO stage routes again any net whose extraction does
not reach all of its pins, which run release-2.0c had failed sign-off's
parasitics check on (record "Release 2.0: outline, register gating and
sign-off"). Each ECO round after the first removes the signal wires
before it repairs and routes the block globally from scratch, because a
round's incremental global route leaves the guides of nets whose cells
repair resized or moved short of the pins, and repair stops on such a net
(RSZ-0074; release 3.0 record, section 11). Where
an endpoint is still below zero or a net still open after the last
round, the stage writes its database and the misses with their figures
(`eco/misses.rpt`), and GDS, views and sign-off follow, so that sign-off
judges them.

Run release-2.0e ended with SIGNOFF PASS for `velvetleaf_lsc` (29
checks passed, DRC with the kit's extra rules among them; not applicable:
frozen, rebuilt, levels, faults, record), both power goals among the goals,
and the project's scripts passed (scan flush through all eight chains,
four-state check on both netlists, enable slack, floorplan check, port
timing). Its figures beside release 1.1's are below.

| Figure | Release 1.1 (run release-1.1b) | Release 2.0 (run release-2.0e) |
|---|---|---|
| Power on the workload (goal at most 38.0 mW) | 44.758 mW | 31.594 mW |
| Clock network (goal at most 12.0 mW) | 18.004 mW | 5.504 mW |
| Registers / logic / SRAMs | 11.793 / 7.775 / 7.186 mW | 11.136 / 7.769 / 7.186 mW |
| Setup, func, slow | +0.474 ns | +0.352 ns |
| Hold, func, fast / slow | +0.098 / +0.102 ns | +0.068 / +0.278 ns |
| Register insertion, mean at slow | 2.720 ns | 2.520 ns |
| Clock-pin slew at typical, worst (limit 150 ps) | 69 ps | 103 ps |
| Port registers from the mean, slow (limit 0.5 ns) | not recorded | 0.369 ns |
| Clock gates | 130 | 141 |
| Cells without fill | 35,526 | 34,264 |
| Cell area | 692,342 um2 | 625,039 um2 |
| Static IR drop, worst rail | 0.16% | 0.11% |

## Release 3.0 (in progress)

Release 3.0 adds a second level, `velvetleaf_lsc_1p`, whose line buffers are
six `RM_IHPSG13_1P_512x64_c2_bm_bist` single-port SRAMs of 150,102 um2 in
the place of the six two-port macros of 264,168 um2. It keeps the function,
ports, pin sides, clock, modes, locked limits and interface specification
of the base, and is cycle-for-cycle equal to it at every output port within
the stream timing rules (design plan, section 8). The base level
`velvetleaf_lsc` stays as released: `git diff 3deae70 -- rtl/ model/ tb/`
shows only added files, apart from the test plan text that release 2.0's
records commit d40341c changed. The derivative's own goals in
`signoff/velvetleaf_lsc_1p.toml` are `die_area_um2` at most 2,850,000 (29%
below release 2.0's 4,021,364) and `power_mw` at most 31.6 on the workload.

Each word holds two beats with a tag each. A 64-bit read register at each
macro loads in the cycle after a read and is updated by writes to its word,
a half-word register pairs the raw beats, a write queue of two entries
writes a word at the first edge at which its macro is not read, and the
beat register of each slot takes beats still pending from the queue and the
half-word register by slot and word address. The units are
`lsc_pair_writer` and `lsc_sram_1p`; the top is `rtl/velvetleaf_lsc_1p.sv`,
module `velvetleaf_lsc`, chosen by `designs/velvetleaf_lsc_1p.json`.

The flow builds both levels from the same scripts. `flow/config_1p.mk`
includes the base's settings and changes the macro, the outline, the macro
column, the placement density, the cells moved to the macro pins, the
channel buffers and the Metal2 adjustment (design plan, section 8.8); its
build folder is `build/flow_1p/`. A build of the base with these scripts was
identical to one with the released scripts through global route
(`scripts/compare_builds.py`, run base-check-a). The derivative's first pass
(run pass-1p-a, on the netlist of the RTL before commit 58ab481) routed
globally without overflow, after 43 extra iterations where the base needs
none. The second (run pass-1p-b, on the current RTL, from run place-1p-c's
placement by `make test`) routed globally after 7 and in detail with no
violation, and its ECO's first extraction read -1.157 ns of setup at slow
on wires that global route had estimated far shorter (release 3.0 record,
section 9).

`make signoff` on commit a06acc5 (runs clean-3b and clean-1p-b, release
3.0 record, section 11) took the derivative through three ECO rounds, GDS,
views and sign-off. The ECO rounds left -0.427 ns of setup at slow in the
flow's own timing, which leaves `scan_en` free, and the stage listed the
miss and went on. Sign-off's function mode reads -0.211 ns of setup at
slow (6 of 12,566 endpoints, from slot 0's read address to slot 1's pair
data) and one net over the antenna ratio on Metal2 (354.79 against 200).
Run fix-1p-c ran that build's sign-off to its end: DRC passes, the die
area of 2,831,687 um2 meets its goal, and the workload takes 36.279 mW
against the power goal of 31.6 mW. The single-port macros save 1.93 mW,
and buffers and the line buffer's selects cost 5.8 mW more (release 3.0
record, section 12). The three misses stand in `signoff/pending` with their
figures, so the derivative's sign-off reads SIGNOFF OPEN. Runs clean-3c
and clean-1p-c, `make signoff` from a fresh clone with an empty build
folder, repeated both levels' stages byte for byte and ended with exit 0:
SIGNOFF PASS for the base and SIGNOFF OPEN for the derivative on those
three rows (record, section 12).

<img src="doc/layout_1p_placed.png" alt="Derivative placed" width="260">

*Derivative placed (run pass-1p-a): the six single-port macros in a column
of three back-to-back pairs against the east edge, each pair's pin rows
facing one channel that opens west, the cells that serve one macro along
its pin row, and the logic in the west strip.*

<img src="doc/layout_1p_routed.png" alt="Derivative routed" width="260">

*Derivative routed, routing usage shown: the ECO stage's database of run
clean-1p-b (commit a06acc5), made by `make -C flow image-routed
CONFIG=config_1p.mk`. Routing crowds the west strip and the mouths of the
three channels.*

The figures so far are below, beside release 2.0's.

| Figure | Release 2.0 (run release-2.0e) | Derivative |
|---|---|---|
| Locked bench | 15 of 15 | 15 of 15 (run rtl-1p-c) |
| Coverage, lines / branches | 558 of 558 / 198 of 198 | 640 of 644 / 255 of 260 (run rtl-1p-c; the bench never raises `scan_en`) |
| Mutants, all / control | 30 of 30 / 20 of 20 | 29 of 30 / 20 of 20 (run rtl-1p-c; the survivor is caught by `tests/linebuf_units`) |
| Comparison with the base, every port in every cycle | | 17 of 17 scenarios equal (`tests/compare`) |
| Line-buffer assertions through 3,000 shift cycles | | 40 of 40 seeds pass (`tests/linebuf_1p`); 12 of 40 failed with the assertions judged in shift |
| Line-buffer assertions through twelve patterns of shift and capture | | 100 of 100 seeds pass (`tests/linebuf_1p`); 21 of 100 failed with the assertions judged whenever `scan_en` was low |
| Synthesized cells (without buffers and ties) | 28,424 (26,614) | 41,376 (32,878) (run size-1p-b) |
| Synthesized cell area | 472,697 um2 | 612,550 um2, 532,293 um2 without buffers and ties (run size-1p-b) |
| Flops / clock gates | 5,370 / 141 | 5,789 / 156 (run size-1p-b) |
| Core at the floorplan | 1567.68 x 2509.92 um | 1312.80 x 2101.68 um, 51.94%, aspect 1.601 (run place-1p-c) |
| Die area (goal at most 2,850,000 um2) | 4,021,364 um2 | 2,831,687 um2, 1332.96 x 2124.36 um (run fix-1p-c) |
| Placed cells, utilization | 31,011 | 38,865, 57.06% (run place-1p-c); 39,206, 57.23% (run pass-1p-a) |
| Placed setup at slow / hold at fast, ideal clocks | | -0.670 / +0.072 ns (run place-1p-c); -0.535 / +0.071 ns (run pass-1p-a; -2.837 ns setup in run place-1p-a, before the read registers' selects moved to the pins) |
| Setup at slow / hold at fast after the clock tree | | +0.175 / +0.077 ns, 42,836 cells, 59.45% (run pass-1p-a) |
| Global route | no overflow | no overflow after 7 extra iterations, -0.084 / +0.094 ns after repair (run pass-1p-b); 43 in run pass-1p-a; runs groute-1p-a to -c overflowed in the macro channels |
| Detailed route | 0 router violations | 0 router violations after 37.5 minutes, two antenna rounds (run pass-1p-b); extracted setup at slow -1.157 ns, -0.323 ns after ECO round 1, hold at fast +0.094 ns |
| ECO, extracted, flow's constraints | +0.352 / +0.094 ns after 1 round | -0.427 ns setup at slow, +0.067 ns hold at fast after 3 rounds, 44,328 cells, 59.80% (run clean-1p-b) |
| Sign-off setup at slow / hold at fast, function mode | +0.3517 / +0.06805 ns | -0.211 ns, 6 of 12,566 endpoints, -0.839 ns in all / +0.0668 ns (run clean-1p-b) |
| Sign-off antenna check | passes | 1 net over the ratio: `g_slot[0].u_sram.queue_data[29]` on Metal2 at `channel_buffer_6755237/A`, 354.79 against 200 (run clean-1p-b) |
| Power on the workload (derivative's goal at most 31.6 mW) | 31.594 mW | 36.279 mW, goal missed (run fix-1p-c) |
| DRC, main and extra rules | passes (7,173 s, run clean-3b) | passes (5,232 s, run fix-1p-c) |
| Worst port slack from the views, `scripts/port_timing.py` | hold +0.072 ns at fast (taps), setup +0.648 ns at slow (`sts_tready`) (run clean-3b) | hold +0.068 ns at fast (taps), setup +0.473 ns at slow (`sts_tready`) (run fix-1p-c) |

The derivative synthesizes to 6,264 more cells than the base without
buffers and ties (6,520 before the assertion guard of commit 58ab481, which
synthesis drops but which changed the order of Yosys's work). Run hier-1p-a
traced them to the single-port wrapper's
selects (input word from the two queue entries, read register load and
update, beat forwarding), 830 generic cells a macro against 79 for the
two-port wrapper, and the pair writer's 464 (release 3.0 record,
section 3). The planned
size of both levels is the specification's 31,000 cells, and the size check
bounds the synthesized cells, buffers and ties aside, at 46,500: the base
has 26,614 (run size-a) and the derivative 32,878 (run size-1p-b, commit
8b9c9c7; 33,134 in run size-1p-a on commit f0564d4). Synthesis of the
current RTL repeats run size-1p-b's netlist byte for byte (run
netlist-1p-a), because it reads the line-buffer assertions without the
flag that holds them off after a shift.

## Targets and results

The figures below are release 2.0's, from run release-2.0e (commit
3deae70), beside release 1.1's from run release-1.1b (commit d1e18b6). Where
release 1.1's records give no figure of their own, the release 1.1 column
gives release 1.0's (run release-1.0), marked (1.0): release 1.1's ECO
changed 41 cells and rerouted 157 nets of release 1.0.

| Target | Specification | Release 1.1 | Release 2.0 |
|---|---|---|---|
| Clock, setup at slow 1.08 V 125 C | 8.978 ns, 270 ps uncertainty, 5% OCV, extracted | WNS +0.474 ns (func), +27.945 ns (shift) | WNS +0.352 ns (func), +28.065 ns (shift) |
| Hold at slow and fast corners | 50 ps uncertainty | WNS +0.102 ns slow, +0.134 ns typical, +0.098 ns fast (func) | WNS +0.278 ns slow, +0.149 ns typical, +0.068 ns fast (func); +0.278, +0.149, +0.068 ns (shift) |
| Modes | functional, scan shift at 25 MHz | both timed at all three corners, slack passes | both timed at all three corners, slack passes |
| Tap input delay | 3.6 ns | worst tap slack +3.373 ns setup (slow), +0.115 ns hold (fast) (1.0) | worst tap slack +3.013 ns setup (slow), +0.072 ns hold (fast) |
| Status and fault output delay | 4.5 ns | worst status output slack +2.297 ns setup (slow), +0.124 ns hold (fast) (1.0) | worst status output slack +2.899 ns setup (slow), +0.128 ns hold (fast) |
| Throughput | 960 cycles for a 1920-pixel line | 960 | 960, bench workload |
| Gross fault latency | at most 12 cycles | 3 cycles | 3 cycles, bench errors |
| Stall enable slack | reported on its own | setup +0.888 ns from beat and advance nets, +2.844 ns at the gate and read enables (slow); hold +0.316 ns (fast) (1.0) | setup +0.388 ns from beat and advance nets, +0.388 ns at the gate and read enables (slow); hold +0.116 ns (fast), `enable_slack.py` |
| Stall result | no fault on a clean stream with random stalls, RTL and netlist | passes on RTL and on the synthesized and final netlists | passes on RTL and on the synthesized and final netlists (runs stalls, seeds 1 and 2, four starts each, bench and gatesim) |
| Outline | 1.6:1, long edge west, 52% start | die 1587.84 x 2532.60 um, core 1567.68 x 2509.92 um, aspect 1.601, 51.95% | die 1587.84 x 2532.60 um, core 1567.68 x 2509.92 um, aspect 1.601, 51.90% at the floorplan |
| Size | about 31,000 cells, six SRAMs | 35,526 routed without fill | 31,011 placed before the clock tree at `TILES_PER_ROW` = 24; 34,264 routed without fill |
| Scan and clock gating | full scan, clock gating | 8 chains, 5,368 flops, flush passes; 130 clock gates | 8 chains, 5,368 flops, flush passes; 141 clock gates |
| Signal layers | Metal1 to Metal5 | routing check passes | routing check passes, no overflow, 0 router violations |
| Power grid | Metal5 and TopMetal1 | grid check passes | grid check passes |
| Static IR drop | at most 3% per rail | 0.16% VDD (1.95 mV), 0.10% VSS (1.0) | 0.11% VDD (1.28 mV), 0.07% VSS |
| Power | reported | 44.8 mW on the workload | 31.594 mW on the workload |
| DRC and LVS | kit's decks, no waiver | DRC (main and extra rules) and LVS pass; density rules not run | DRC (main and extra rules) and LVS pass; density rules not run |
| Hand-off views | stand alone | each mode and corner read back from netlist, SPEF and hand-off SDC alone (1.0) | each mode and corner read back from netlist, SPEF and hand-off SDC alone, slack within 5 ps of the flow's; abstract check passes (`make views`) |

The stall result: with random stalls on the raw tap, the main tap, both, and
a random `sts_tready`, `fault` stays low and every tile count is zero on the
clean frames, on the RTL and on both netlists (test plan, section 3).

## Status

Release 2.0 is signed off: run release-2.0e (commit 3deae70) gave SIGNOFF
PASS for `velvetleaf_lsc` with both power goals, with `make signoff` from a
fresh clone, the project's scripts passed on its final database, and the
release run passed on the same build. Releases 1.0 and 1.1 are signed off by
runs release-1.0 and release-1.1b. The base level built by the head's
`make signoff` gives SIGNOFF PASS with run release-2.0e's figures to the
last digit: run clean-3a from a fresh clone of commit 239e475, and run
clean-3b on commit a06acc5, whose ECO database is byte for byte clean-3a's
(release 3.0 record, section 11), and run clean-3c, `make signoff` from a
fresh clone with an empty build folder, whose stages repeated run clean-3b
byte for byte (section 12).

Release 3.0 is in progress. Closed so far: the derivative's specification
(design plan, section 8; the interface specification's collision table),
review rows R3-1 to R3-3 (doc/design_review.rst), its RTL, the locked bench
with coverage and mutants on it (run rtl-1p-c), the comparison with the base
in every cycle (`tests/compare`), the line buffer's assertions seen failing
and judged from each reset until `scan_en` rises, which scan runs of 40
seeds hold to, one long shift and twelve patterns of shift and capture
(`tests/linebuf_1p`), the unit test that catches sign-off's survivor
(`tests/linebuf_units`), the tag fault-injection and four-state runs on the
derivative's RTL (derivative test plan, `tb/test_plan_1p.rst`), the flow
of both levels with the base's stages unchanged (run base-check-a), and the
derivative's scan flush and four-state check before routing (runs
flush-1p-a, xcheck-1p-a) and on its final database and netlist, its flow
to GDS and views, its gate-level simulation, LVS, IR drop, DRC and
die-area goal at sign-off, its enable slack, floorplan and port timing
checks (runs clean-1p-b, fix-1p-c), and `make signoff` of both levels from
one command (runs clean-3b and clean-1p-b). `runs/signoff.csv` holds only
the levels that this tree's `make signoff` signs off; release 1.1's level
is recorded at its own commit. CI runs the derivative's lock, design, bench,
coverage and mutants, its tests, and its flow through placement with the
floorplan check and the early sign-off run.

Open for release 3.0:

* The derivative misses timing, one antenna rule and its power goal at
  sign-off (runs clean-1p-b and fix-1p-c, repeated by run clean-1p-c of
  `make signoff` from an empty build), each a row of `signoff/pending`,
  so that its sign-off reads SIGNOFF OPEN: setup in the function
  mode at slow is -0.211 ns (6 of 12,566 endpoints, -0.839 ns in all, slot
  0's read address into slot 1's pair data), net
  `g_slot[0].u_sram.queue_data[29]` has an antenna ratio of 354.79 on
  Metal2 against 200, and the workload takes 36.279 mW against the goal
  of at most 31.6 mW. The flow's own antenna check after the last
  routing listed the same net after its three antenna rounds, and the ECO
  stage does not count antenna violations when it accepts a round. After three ECO rounds the flow's own timing reads
  -0.427 ns of setup at slow (`scan_en` into slot 0's read data) and
  +0.067 ns of hold at fast, under the ECO's 0.07 ns margin. Each ECO
  round routes the whole block again (37 to 54 minutes). Its logic fills
  the 528 um strip west of the macro column, while the channels hold only
  the cells that serve one macro, and global route needed 7 to 43 extra
  iterations (runs pass-1p-a and -b).
* The derivative's SRAM clocks reach the top pair 0.55 ns before the other
  pairs (1.82 ns ahead of the registers' mean against 1.17 to 1.26 ns), more
  than the macro's 1.05 ns input hold needs.
* The kit's 1P model holds `A_DOUT` through writes, so no simulation
  shows a design that relies on it. Sign-off's gate-level simulation
  passes on the derivative's final netlist (24 of 24, run clean-1p-b), as
  do the scan flush on its final database (8 chains, 5,787 flops) and the
  four-state check on its final netlist, run with `make signoff-1p`'s
  commands beside that run (release 3.0 record, section 11).
* The derivative's top repeats the base's top except for the line-buffer
  slots (`duplicates`), because the base's RTL stays as released.
* `make signoff` from a fresh clone with an empty build folder (runs
  clean-3c and clean-1p-c, commit c95a12f brought to bf1470d while it ran,
  release 3.0 record, section 12) ended with exit 0 in 5 hours 7 minutes:
  SIGNOFF PASS for `velvetleaf_lsc`, SIGNOFF OPEN for `velvetleaf_lsc_1p`
  on exactly the three rows of `signoff/pending`, and every project check
  of both levels passed. `make release` has not been run on the
  derivative, and its release run would fail on the open items above.

Closed for release 2.0: the fold of release 1.1 into the RTL, model, bench
and vectors (run fold-a), the tag fault-injection run on `rtl/`, the
baseline split of release 1.1's power (run power-1.1), the clock tree (runs
tree-0 to tree-9, release-2.0a), the outline held at release 1.0's, the
gating of 142 registers (run gate-a), both power goals, the port timing and
clock insertion of the integration notes, and the review rows R2-1 to R2-7
(doc/design_review.rst).

Closed in release 1.1 and carried into the head: the specification
(doc/plan.rst, doc/interface.rst), the review table (doc/design_review.rst),
the reference model and its tests, the testbench (twelve runs holding
nineteen tests), the constraints of both modes, the flow from synthesis
through scan, power grid, placement, clock tree, routing and the ECO rounds
to GDS, the stand-alone hand-off views and their checks, and the
integration notes.

Open and not checked:

* Seven of the baseline's 149 gating candidates stay on their clocks, single
  flops worth about 3 uW each (design plan, section 5.2).
* The Liberty timing models give each input pin 10 fF more than the block's
  own pins and wire (`clk`: 0.0463 pF against 0.0363 pF at
  slow, `scripts/port_timing.py`), the constraints' port load. Setting the
  input load to zero before `write_timing_model` did not change the figure
  (tried on run release-2.0a's database), and the cause was not found. The
  chip's timing of the block's inputs is pessimistic by that load.
* The tree leaves the spread of register arrival (about 0.64 ns at slow at
  the clock-tree stage) to hold repair, which adds about 1,000 hold
  buffers, as release 1.1's tree did.
* Two mutants from extra draws (seeds 2 and 3) survived release 1.1's bench:
  SRAM slot 3's write register stuck at 1 (no port-level difference found,
  no proof run) and the read side's `active` flag without reset (the bank
  copy sets it again before any read can issue). They were not drawn again
  on the gated RTL. Sign-off's own draw catches 30 of 30 and 20 of 20 (run
  release-2.0e, test plan, section 7).
* No test reaches the collision row of a cause raised in the cycle of a
  frame record's push (test plan, section 7).
* The fault-injection run flips word 16 of a line in one geometry only.
  No run covers `test_mode` with `scan_en` high, and no test patterns were
  generated (test plan, sections 5 and 7). The bench's `TILES_PER_ROW`
  define is a second copy of the RTL parameter, which only the back-pressure
  run's FIFO-depth check ties to it.
* After routing, the flow counts a few nets at nine loads against Liberty's
  fanout limit of 8, from antenna diodes. Sign-off counts the diodes as
  capacitance and not as fanout, and its electrical check passes.
* The SRAMs are black boxes to DRC and LVS, which check only their edges
  and connections. Paths into and out of them rest on the kit's Liberty
  model.
* The kit's density rules were not run, and the block has no metal or
  active fill. The chip's fill must meet the density rules, and the block
  must be timed again with it.
* The standard cells are timed with the Liberty of the OpenROAD flow's IHP
  SG13G2 platform (revision 0.1.3), which the sign-off command reads. The
  kit's own standard-cell Liberty is revision 0.1.4. Timed with it on
  release-1's final database, functional setup at slow is +0.189 ns and hold
  +0.055 ns (slow) and +0.061 ns (fast) (integration notes, section 2.2).
  Neither sign-off nor the project ran 0.1.4 on release 2.0.
* Notes that sign-off printed: equivalence and the rtl check compare the
  netlists with `scan_en` and `test_mode` low only, and leave the
  `scan_out` pins out. The rtl check rests the tone curve's products on
  random cycles instead of a proof. The crossing check does not search the
  shift mode. Power comes from a run without cell delays, so glitch power is
  left out. The extraction rules are nominal, and the slow and fast corners
  scale their capacitance by 1.12 and 0.88. The router's checker skips some
  LEF58_ENCLOSURE rules of the LEF. Antenna diodes count as capacitance and
  not as fanout.

## RTL freeze

The RTL is frozen at commit a514de9 with `TILES_PER_ROW` = 24. The
outline is fixed from then on: die 1587.84 x 2532.60 um (4,021,364 um2),
core 1567.68 x 2509.92 um (3,934,751 um2), 51.95% utilization at the
floorplan, aspect 1.601 (design plan, section 6). A later RTL change needs a
reason from a report, a review finding or a failing test, named in its
commit. Release 2.0 keeps the outline and changes the RTL only to move
registers that hold while their clock runs behind clock gates, each change
citing its figure from the baseline record (design plan, section 5.2).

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
| Python 3 with pytest and NumPy | Reference model, its tests and the project's checks |

The standard cells' LEF, Liberty and GDS and the technology LEF are read in
place from the OpenROAD flow's IHP SG13G2 platform
(`$FLOW_HOME/platforms/ihp-sg13g2`), as the sign-off command reads them. The
SRAM's views come from the kit in `$PDK_ROOT/ihp-sg13g2`.

## Use

| Command | Does |
|---|---|
| `make test` | The test command of continuous integration: model tests (with the derivative's comparison, assertion and unit tests), `signoff` lock, design, bench, coverage and mutants on both levels, the tag fault-injection run, the flow of both levels through placement, their floorplan checks and early sign-off runs, and the project scripts on the placed databases |
| `make signoff` | Every stage to GDS and the hand-off views of both levels, side by side in `build/flow/` and `build/flow_1p/`, then `signoff run` and the project's checks on each final database and its views (several hours). Each level's chain runs on its own, so a stage that stops in one level stops only that level's sign-off, and the target fails if any step did. `make signoff-base` and `make signoff-1p` judge one level's finished build |
| `make release` | `signoff run --release` of both levels on the same builds, in `build/signoff_release/` and `build/signoff_release_1p/`, each level's chain on its own |
| `make flow-place-1p`, `make views-1p` | The derivative's flow through placement, or to its hand-off views |
| `make tag-fault` | Tag bits flipped in the line-buffer SRAM models of both levels (`tests/fault/`) |
| `make bench-check-1p` | `signoff` lock, design, bench, coverage and mutants on the derivative `velvetleaf_lsc_1p` |
| `python3 -m pytest -q tests/compare` | The base and the derivative compared port by port in every cycle |
| `make views` | The flow to the hand-off views only, with their checks |
| `make place` | The flow through placement |
| `make scan-flush`, `make xcheck`, `make enable-slack` | One project check on the placed database or the synthesized netlist |
| `make -C flow image image-routed` | The layout pictures |
| `python3 scripts/compare_builds.py A B` | Two build folders compared stage by stage through GDS and the views |
| `python3 scripts/stage_rows.py build/flow --run NAME --commit SHA` | Run-table rows of a build |
| `python3 scripts/correlation.py build/flow/views REPORT.json` | The flow's final slack against sign-off's |
| `python3 scripts/stage_power.py DB --parasitics placement --out DIR` | Power of a stage's database on the bench's workload run (also `--parasitics global_route`, or `--spef` for a routed one) |
| `python3 scripts/clock_power.py REPORT.json --odb DB ...` | Power and clock tree split by cause, from a sign-off power run (record "Release 1.1: where the clock power goes") |
| `python3 scripts/clock_buffers.py` | Clock buffer slews and the buffer distance from the Liberty and the clock wire |
| `python3 scripts/port_timing.py build/flow/views` | Clock arrival, `clk` capacitance, the timing models' clock-tree arcs and the worst port slack by group, from the hand-off views (integration notes, sections 4.2 and 4.3); the derivative's with `build/flow_1p/views --config flow/config_1p.mk` |

`build/` may be a link to a folder elsewhere. Stages rerun when the content of
their inputs changes. `THREADS` defaults to 7, so that two builds fit the
machine's 15 cores side by side; results were the same at 7 and 8 threads
where compared (release-1 record, section 2.3).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `velvetleaf_lsc` (the derivative's top, also module `velvetleaf_lsc`, in `velvetleaf_lsc_1p.sv`) |
| `designs/` | Design file of the derivative `velvetleaf_lsc_1p` |
| `tb/` | Testbench, its test plan and the derivative's test plan |
| `model/` | Bit-exact reference model and the vector generator |
| `tests/` | Model tests, project-script tests, `cases/` with the project's own test inputs, `fault/` with the tag fault-injection run, `compare/`, `linebuf_1p/` and `linebuf_units/` for the derivative |
| `constraints/` | SDC of both modes |
| `flow/` | The team's OpenROAD and Yosys flow under make, timing ECO stage included |
| `scripts/` | Project checks (floorplan, scan flush, four-state check, enable slack, IR feed points), build comparison, run-table rows, slack correlation, stage and clock power, clock buffer sizing, port timing |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
| `doc/` | Plan, interface, review table, integration notes, layout pictures |
| `runs/` | Run table, sign-off figures and run records |
