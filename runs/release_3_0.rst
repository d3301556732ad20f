.. ======================================================================
.. release_3_0.rst
.. Release 3.0 derivative RTL, tests and first placement
.. ======================================================================

=========================================================
Release 3.0: derivative RTL, tests and first placement
=========================================================

1 Cause
=======

Release 3.0 adds the level ``velvetleaf_lsc_1p``, whose line buffers are six
``RM_IHPSG13_1P_512x64_c2_bm_bist`` single-port macros (design plan, section
8). This record covers its first RTL, the tests of the project's own that
hold it to the base, and its first synthesis and placement. The base level
is unchanged.

2 RTL and tests
===============

The derivative reuses every unit of the base but ``lsc_sram_2p`` and adds
``lsc_pair_writer`` and ``lsc_sram_1p`` (commit 64775d0). Run rtl-1p-a
(``signoff run signoff/velvetleaf_lsc_1p.toml --only
lock,design,bench,coverage,mutants``, in two parts) gave::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 184 s
         note: survivor 7 (all): rtl/lsc_sram_1p.sv:86: g_slot[2].u_sram.pair_address[5]
         stuck at 0 in 'half_pair == pair_address'

Coverage was 632 of 632 lines and 249 of 250 branches, and mutants 29 of 30
and 20 of 20. The unit test of ``tests/linebuf_units`` (commit bab5821)
catches the survivor on three seeds out of three. The comparison test
(``tests/compare``) found the two levels equal at every output port in every
cycle of its 17 scenarios, and failed in cycle 98 with the read register's
update removed. The figures of every test are in the derivative's test plan.

A first version of ``lsc_pair_writer`` queued the last beat of an
odd-length line in the cycle of its arrival, as the plan then said. Unit
runs of the line buffer at full rate on both sides broke the three-cycle
bound in 249 of 2,621 runs, all on odd-length lines, so the beat now waits
in the half-word register for the next cycle without a beat or for the next
line's first beat (design plan, section 8.4).

3 Synthesis and floorplan
=========================

Run place-1p-b ran synthesis, floorplan, scan, power grid and placement of
the derivative with a flow that is not yet committed (``flow/config_1p.mk``
and changes to the base's scripts), on the RTL of commit 64775d0, at 8
threads. The table below gives its synthesis beside release 2.0's.

.. table:: Synthesis of both levels

   ==========================  ====================  ====================
   Figure                      release-2.0e          place-1p-b
   ==========================  ====================  ====================
   Cells                       28,424                41,601
   Without buffers and ties    26,614                33,134
   Buffers                     1,808                 8,465
   Flops                       5,370                 5,789
   Clock gates                 141                   156
   Area                        472,697 um2           617,524 um2
   ==========================  ====================  ====================

The pair registers, queue and half-word register add 419 flops, and the
logic without buffers grows by 6,520 cells. Run hier-1p-a traced the growth
to the single-port wrapper. It synthesized both tops and the three
line-buffer modules alone to generic gates (Yosys ``synth`` and ``abc -g
AND,NAND,OR,NOR,XOR,XNOR,MUX``, RTL of commit 036db87), which keeps each
module's count apart from the flow's mapping.

.. table:: Generic cells by module (run hier-1p-a)

   ===================  ===========  ========  ============
   Module               Cells        Flops     Multiplexers
   ===================  ===========  ========  ============
   ``lsc_sram_2p``      79           74        0
   ``lsc_sram_1p``      830          109       342
   ``lsc_pair_writer``  464          215       81
   Base top             29,205       5,370     539
   Derivative top       34,303       5,789     2,620
   ===================  ===========  ========  ============

Six ``lsc_sram_1p`` in the place of six ``lsc_sram_2p`` and the pair writer
give 6 x (830 - 79) + 464 = 4,970 of the 5,098 generic cells between the
tops. Each single-port wrapper selects its macro's input word from the two
queue entries (75 multiplexers), loads its read register from ``A_DOUT`` or
keeps it and updates either half from a landing write (128), and forwards a
beat from the queue or the half-word register into its beat register, with
the compares of word addresses that decide both. That is the design of
section 8, and no logic beyond it was found. The mapped netlist counts these
selects as more cells than the generic one (6,520 against 5,098).

The floorplan stage logged::

   floorplan: utilization 0.52 and aspect 1.60 would give a core of 1313.76 x 2101.68 um
   floorplan: core 1312.80 x 2101.68 um (2759086 um2), utilization 52.02 %, aspect 1.6009

The die is 1332.96 x 2124.36 um (2,831,687 um2), under the goal of
2,850,000 um2 by 0.6%. The six macros stand in one column against the east
edge as three back-to-back pairs, each pair's pin rows facing a channel of
200 um that opens west.

4 Placement
===========

In run place-1p-a the read-data registers were placed with the logic that
they feed, and the path from ``A_DOUT`` through the forwarding selects
crossed the channel on long wires::

   g_slot[1].u_sram.u_macro/A_DOUT[62]            6.774
   ...
   g_slot[1].u_sram.read_data[30]_reg/D          11.185
   slack (VIOLATED)                              -2.837

For run place-1p-b the pin-register step moves the read and pair registers
and the selects between ``A_DOUT`` and them to the macro's pins.

.. table:: Placement at slow and fast, ideal clocks

   =================  ===========  ===========
   Figure             place-1p-a   place-1p-b
   =================  ===========  ===========
   Setup WNS, slow    -2.837 ns    -0.030 ns
   Setup TNS, slow    -276.599 ns  -0.037 ns
   Hold WNS, slow     -0.217 ns    -0.233 ns
   Hold WNS, fast     -0.090 ns    -0.097 ns
   Cells              40,031       39,588
   Utilization        57.72%       57.41%
   =================  ===========  ===========

Run groute-1p-a, the clock tree and global route on place-1p-b's database,
overflowed in the macro channels (horizontal, at the channel mouths and
beside the pair registers) and was stopped after 37 of 100 extra
iterations. It is not judged further here.

5 Base level
============

The flow's scripts now serve both levels, each from its own settings. Run
base-check-a built the base with the scripts of the flow's landing commit
and, beside it, with the released scripts (commit 25e0947), both at 4
threads, and compared them with ``scripts/compare_builds.py``::

   synth            same     181481 lines, 072d4d5f2b527863
   place            same     129832 lines, 983bf8d0b3db9417
   groute           same     135602 lines, d5bbb4aa973dd23e
   COMPARE IDENTICAL

Every stage from synthesis through global route was identical. The empty
``CHANNEL_RESERVE`` setting was added after that build. The base that
``make test`` placed from commit 8b9c9c7 at 8 threads was identical to the
released scripts' build at 4 threads from synthesis through placement.

6 Size check at the planned size
================================

The locked limits of both levels now give the planned size as the
specification's 31,000 cells, so the size check bounds the synthesized
cells, buffers and ties aside, at 46,500. Runs size-a and size-1p-a
(``signoff run ... --only size``) judged the netlists that the flow
synthesized from the RTL of commit f0564d4, at 4 threads for the base and
8 for the derivative::

   velvetleaf_lsc     pass cells: 26614 cells (at most 46500), buffers and ties aside; 31000 planned
   velvetleaf_lsc_1p  pass cells: 33134 cells (at most 46500), buffers and ties aside; 31000 planned

Both netlists have the cell counts of section 3, so the synthesis of both
levels repeats exactly.

7 Line-buffer assertions in scan shift
======================================

With ``scan_en`` and ``test_mode`` high every clock gate is open, and random
tap inputs fill the write queue in ways that functional traffic never does.
The assertions of ``lsc_pair_writer`` and ``lsc_sram_1p`` were judged in
every cycle, so a simulation that took the block through scan shift could
stop on them while the design did all that it must. The scan-shift test of
``tests/linebuf_1p`` (40 seeds of 3,000 shift cycles between clean frames)
on the RTL of commit 036db87 gave::

   AssertionError: 12 of 40 seeds failed:
   seed 12: queue_wait failed in shift cycle 32
   seed 25: queue_wait failed in shift cycle 7
   seed 39: queue_wait failed in shift cycle 87

The three assertions are now judged only while ``scan_en`` is low, and the
same test passes on all 40 seeds, with the condition still held in the
same 12 seeds and cycles. A capture cycle that follows a shift without a
reset judges them on the shifted-in state: in a scratch copy of the bench,
``queue_wait`` failed in 7 of 160 such runs. Assertions are not
synthesized, so no layout run was needed.

8 First pass of the derivative
==============================

Run pass-1p-a ran the landed flow on the derivative at 8 threads through
global route, on the netlist of the RTL before commit 58ab481 (41,601
cells). The floorplan is the one of the design plan, section 8.8. The
pin-register step logged::

   detail_place: 845 channel buffers on 285 nets
   place_pin_registers: 576 read data and 0 input registers moved to the pins of 6 macros
   place_pin_registers: 1957 gates between read data pins and registers and 3141 cells that serve only one macro moved with them

.. table:: Run pass-1p-a by stage

   ==================  ===========  ===========  ===========  ===========
   Stage               Cells        Utilization  Setup, slow  Hold, fast
   ==================  ===========  ===========  ===========  ===========
   Placement           39,206       57.23%       -0.535 ns    +0.071 ns
   Clock tree          42,836       59.45%       +0.175 ns    +0.077 ns
   Global route        42,961       --           -0.854 ns    -0.044 ns
   After its repair    43,550       59.74%       -0.595 ns    -0.020 ns
   ==================  ===========  ===========  ===========  ===========

The worst path after repair runs from ``beat_reg`` through the write grant,
which waits for the macro's read decision of the same cycle, to ``A_WEN`` of
slot 1, and ends on a long wire driven by a ``sg13g2_buf_1`` (0.718 ns). The
SRAM clocks arrive 1.16 to
1.82 ns ahead of the registers' mean at slow, against the macro's 1.05 ns of
input hold. Global routing ended without overflow, but only after 43 extra
iterations, where the base needs none, and the stage took 108 minutes
against the base's 18::

   Metal2          207728        122590           59.01%             0 /  0 /  0
   Metal3          297354        165252           55.57%             0 /  0 /  0
   Metal4          451254        196548           43.56%             0 /  0 /  0
   Metal5          464810        134815           29.00%             0 /  0 /  0

The placed picture shows the cause. The soft blockages keep the whole of
each 315 um channel for the cells at the pin rows, so every other cell is in
the 528 um strip west of the column, at 59% of its area before spreading,
while the channels stay mostly empty. The layer totals above average the
strip with those empty channels, so the strip's own Metal2 and Metal3 are
close to full.

A global route of pass-1p-a's clock-tree database with no congestion
iterations (a probe, not a flow stage) wrote the first overflow by gcell.
It lay in three places. Horizontal overflow ran along the middle of each
channel, where the channel buffers stand, level with the mean height of
loads in both pin rows, so every buffered net began its trunk on the same
gcell row (10,774 in the channels). Vertical overflow lay over the macros,
whose Metal2 and Metal4 carry no signals (8,571), on the read data of the
outer slots, which the window logic takes near the middle of the strip
(``g_slot[4].u_sram.read_data[19]`` from y = 1,615 um to y = 1,200 um). The
strip itself had 7,315.

Two placements of the current netlist let logic into the channels, with
only 60 um in front of each pin row kept (``CHANNEL_RESERVE``), to relieve
the strip. Run pass-1p-b, the same netlist with the channels reserved as
landed, is the reference.

.. table:: Channel variants at global route

   =========  ========  =======  ========  ========  ======================
   Run        Netlist   Density  Channel   Setup     Global route
                                 buffers   after
                                           tree
   =========  ========  =======  ========  ========  ======================
   pass-1p-a  036db87   0.65     845       +0.175    43 extra iterations
   pass-1p-b  8b9c9c7   0.65     920       +0.119    7 extra iterations
   v1         8b9c9c7   0.55     268       +0.122    over 48, stopped
   v2         8b9c9c7   0.45     123       +0.067    over 61, stopped
   =========  ========  =======  ========  ========  ======================

At 0.55 the placer still filled the strip and put little logic in the
channels. At 0.45 it filled the channels, the horizontal overflow in them
was gone, and the vertical overflow over the macros grew to 42,570, from
logic in one channel wired to logic in another. Both variants were
stopped, and the channels stay reserved.

The assertion guard of commit 58ab481 is dropped by synthesis but changed
the order of Yosys's work, and the netlist of the current RTL has 41,376
cells (32,878 without buffers and ties). Run size-1p-b judged it (pass,
at most 46,500), and run place-1p-c, the placement of commit 8b9c9c7 by
``make test`` at 8 threads, gave 38,865 cells at 57.06% and -0.670 ns setup
at slow with ideal clocks. Its floorplan utilization is 51.94% on the same
core.

9 Second pass to the ECO
========================

Run pass-1p-b is ``make views-1p`` at 8 threads on commit bb83ad0, from the
placement of run place-1p-c. Global routing needed 7 extra iterations and
1.5 minutes, and its repair left -0.084 ns of setup at slow (``diff`` into
the tile accumulators) and +0.094 ns of hold at fast. Detailed routing
ended with no violation after 37.5 minutes (18,368 in the first pass,
5,561 in the second), and two antenna rounds with 130 diodes in the first
took the stage to 63.1 minutes. The routed wire is 4.29 m, a third of it
on Metal4.

The ECO's extraction of round 0 read::

   eco: round 0 extracted: slow setup -1.157, slow hold +0.118, fast setup +2.584, fast hold +0.036; 2 slew, 0 capacitance and 12 fanout misses, 0 open nets

The worst path starts at a queue mask register, whose ``sg13g2_inv_1``
drives 0.187 pF with a 1.2 ns slew into a channel buffer, and runs through
chains of ``sg13g2_buf_1`` fan-out buffers into slot 4's forwarding select.
Global route had estimated these wires far shorter. Setup repair then
removed a buffer, which merged two routed nets, and the incremental global
route stopped::

   [ERROR GRT-0013] Net net6524 is not present in FastRouteCore structures when trying to merge with net net6523

The ECO of the derivative now skips buffer removal (``ECO_SETUP_OPTIONS``,
commit 6214883), and the stage ran again from the routed database. Each
ECO round routes the whole block again, which took the derivative 71.9
minutes with two antenna rounds. The rounds so far::

   round  corner       setup      hold   slew    cap  fanout  open
   0      slow        -1.157    +0.118      2      0      12     0
   0      fast        +2.584    +0.036      2      0      12     0
   1      slow        -0.323    +0.279      2      0       5     0
   1      fast        +2.683    +0.094      2      0       5     0

Round 1 added, resized or moved 1,168 cells. Round 2 was running when this
record was written, and the GDS, views and sign-off of the pass have not
run.

10 Line-buffer assertions in scan capture
=========================================

A scan test shifts each pattern with ``scan_en`` and ``test_mode`` high and
captures it with ``scan_en`` low and ``rst_n`` high, so the capture cycles
start from the shifted-in queue with no reset between patterns. The guard
of section 7 tested only the present value of ``scan_en``, and the first
capture cycle judged that state as if it had come from functional operation.
The new test ``test_scan_capture_leaves_assertions_quiet`` (twelve patterns
of a shift of 1 to 700 cycles and a capture of 1 to 3 cycles, seeds 1 to
100) gave on the RTL of commit 3a8debc::

   AssertionError: 21 of 100 seeds failed:
   seed 16: queue_wait failed in pattern 3 capture cycle 3 of 3 with test_mode 1
   seed 30: queue_wait failed in pattern 7 capture cycle 2 of 2 with test_mode 0
   seed 49: queue_wait failed in pattern 1 capture cycle 1 of 2 with test_mode 0

Each module now keeps a simulation-only flag, set while ``scan_en`` is high
and cleared by reset, and the assertions are judged only with both low
(commit 0b27c65). The test then passes on all 100 seeds, and
``queue_wait``'s condition still holds in 75 capture cycles of the same 21
seeds. The shift test of section 7 passes on its 40 seeds with the same
counts as before.

Run netlist-1p-a synthesized the derivative from commit 0b27c65's RTL
(``make -C flow synth CONFIG=config_1p.mk``) and repeated the netlist of
runs size-1p-b and pass-1p-b byte for byte (MD5 ``f23858b0``, 41,376
cells). Synthesis reads the assertions in the form of commit 3a8debc. Two
forms that change the text Yosys reads gave other netlists of the same
function, which were discarded.

.. table:: Derivative netlist by the text synthesis reads

   ============================================  ======  ===========
   Text read by synthesis                        Cells   Netlist MD5
   ============================================  ======  ===========
   Guard on ``scan_en`` (commit 3a8debc, now)    41,376  f23858b0
   Assertions and flag left out of synthesis     41,668  61186712
   Guard on a wire equal to ``scan_en``          n/a     974218c4
   ============================================  ======  ===========

Run rtl-1p-c (``signoff run signoff/velvetleaf_lsc_1p.toml --only
lock,design,bench,coverage,mutants``) on commit 0b27c65's RTL gave::

   PASS  bench        15 of 15 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 207 s
         note: survivor 7 (all): rtl/lsc_sram_1p.sv:86: g_slot[2].u_sram.pair_address[5] stuck at 0 in 'half_pair == pair_address'

Lines are 640 of 644 and branches 255 of 260. The locked bench never raises
``scan_en``, so it reaches neither the lines that set the flags nor their
branches. Its lock check was not applicable in the scratch copy that ran it,
and ``signoff lock`` passed in the checkout.

The base's ``lsc_sram_2p`` judges its collision assertion in every cycle,
shift included. A scratch copy of the bench on the base ran both sequences
on seeds 1 to 40 with no failure, and the assertion's condition held in no
shift or capture cycle, so the base's RTL stays as released.

11 Both levels' make signoff from a clean checkout
==================================================

Run clean-3a built commit 239e475 in a fresh clone with an empty build
folder: ``make views`` and ``make views-1p`` at 7 threads side by side, the
stages of ``make signoff``. The base reached its views in 49 minutes, with
the ECO rounds of run release-2.0e to the last digit (round 0 -> 2,
+0.352 ns setup at slow, +0.094 ns hold at fast). The derivative repeated
run pass-1p-b through round 1's extraction (-0.323 ns setup at slow), and
round 1's repair then stopped::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_41634_/Y' and net '_30650_' at grid (154800, 1854000): found route to 3 pins, expected 4

In ``make signoff`` each level's chain runs on its own (commit 6c98f51),
so that a stage that stops in one level leaves the other level's sign-off
to run.

Repair builds a net's tree from the stored global route, the guides. In
round 1 the estimate found no route to some pin of 94 nets (``EST-0026``),
and in round 0 of either level to none. Of the 94, the 40 with a pin whose
shapes meet no guide of their net were read from round 1's input: all 44
such pins sit on cells that round 0's repair had resized (16), moved (18)
or both (10). Net ``_30650_``'s input pin of buffer ``fanout5682``, resized
from ``sg13g2_buf_1`` to ``sg13g2_buf_2``, lies in the gcell below the
net's guides. A round's incremental global route runs while the nets still
have their old wires, and so routed only the nets that repair had created.

Run eco-1p-a is round 1 alone on run clean-3a's round 1 input. A global
route of the block with the wires in place routes no net (``Routed nets:
0``), and repair stops on the same net. With every signal wire removed
first, the block routes globally in 46 seconds with no overflow and repair
goes through (the round's database was not kept).

Each ECO round after the first removes the signal wires before repair,
routes the block globally from scratch and reads its extracted parasitics
back for timing; round 0 is as before (commit a06acc5). Where an endpoint is
still below zero or a net open after the last round, the stage writes its
database and ``eco/misses.rpt`` and the flow goes on to GDS, views and
sign-off, which judge the misses.

Runs clean-3b (base) and clean-1p-b (derivative) are ``make signoff
THREADS=7`` on commit a06acc5 in a fresh clone, on a copy of run clean-3a's
build folder: the stages up to detailed routing, whose inputs the commit
does not change, were kept by their content stamps, and each level's ECO
stage ran again. The base's ECO database came out byte for byte that of
run clean-3a (MD5 ``b7720f14``), so its finish, GDS and views were kept,
and its sign-off ended::

   PASS  drc          3 of 3 items passed, 7173 s
   figures: ... power_mw=31.594 period_ns=8.978 setup_slack_ns=0.3517 hold_slack_ns=0.06805
   SIGNOFF PASS velvetleaf_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan flush (8 chains, 5,368 flops), the four-state check of both
netlists, the enable slack, the floorplan check, the port timing and the
views test passed after it, and ``runs/signoff.csv`` did not change. Run
clean-3a's own ``make signoff-base`` had given the same verdict and figures
(DRC in 7,434 s); its views test stopped there because pytest was not
installed on the machine, and passed when run after installing it.

The derivative's round 0 and its routing repeated run clean-1p-a byte for
byte (round 1's input, MD5 ``d29825ef``), and the ECO ran all three rounds
of repair::

   round  corner       setup      hold   slew    cap  fanout  open
   0      slow        -1.157    +0.118      2      0      12     0
   0      fast        +2.584    +0.036      2      0      12     0
   1      slow        -0.323    +0.279      2      0       5     0
   1      fast        +2.683    +0.094      2      0       5     0
   2      slow        -0.466    +0.098      0      0      23     0
   2      fast        +2.612    -0.042      0      0      23     0
   3      slow        -0.427    +0.247      0      0      12     0
   3      fast        +2.659    +0.067      0      0      12     0

Rounds 1 and 2 each removed every signal wire, routed the block globally
from scratch (46 and 49 seconds, no overflow) and repaired it (119 and 238
cells new, resized or moved). The detailed routes after the repairs of
rounds 0, 1 and 2 took 54.4, 52.4 and 36.8 minutes, with two, three and
three antenna rounds. After the last round the flow's own timing, which leaves
``scan_en`` free, reads -0.427 ns of setup at slow, from ``scan_en``
through eleven buffers into the scan enables of slot 0's read data, so the
stage wrote::

   eco: miss: below zero after 3 rounds: slow setup -0.427, slow hold +0.247, fast setup +2.659, fast hold +0.067

and the flow went on to GDS and views. The views' function mode reads
-0.211 ns of setup at slow (total -0.839 ns) and +0.067 ns of hold at fast;
the shift mode meets both.

The derivative's sign-off (``signoff run signoff/velvetleaf_lsc_1p.toml
-j 7 --record``) failed two checks::

   FAIL  antenna      0 of 1 items passed, 196 s
         fail nets: 1 nets break an antenna rule: g_slot[0].u_sram.queue_data[29] on Metal2 at channel_buffer_6755237/A (ratio 354.79, at most 200.00)
   FAIL  slack        38 of 39 items passed, 299 s
         fail setup/func/slow_1p08V_125C: -0.21119 ns (at least 0), g_slot[0].u_sram.read_address[2]_reg/Q to g_slot[1].u_sram.pair_data[43]_reg/D; 6 of 12566 endpoints miss, by 0.8391 ns in all

Lock, design, size, structure, equivalence, placement, bench, crossings,
grid, parasitics, electrical, corners, coverage, RTL, power, macros,
exceptions, clocks, constraints, SDC, routing, gate-level simulation (24
of 24), IR drop, mutants (the same survivor 7) and LVS passed. The run
was stopped during DRC, before the goals (``die_area_um2``,
``power_mw``) and the figures; run fix-1p-c measured them on the same build
(section 12).
The flow's own antenna check after round 2's routing had listed the same
net after its three antenna rounds (``ANTENNA_ROUNDS``), and the ECO stage
counts no antenna violation when it accepts a round. The scan flush on the
final database (8 chains, 5,787 flops, all intact) and the four-state check
on the final netlist (632 cycles, no unknown control output) passed, run
with ``make signoff-1p``'s commands beside the sign-off run.

12 Recorded levels, the derivative's misses listed, and make signoff from an empty build
========================================================================================

``runs/signoff.csv`` held 15 rows of release 1.1's level
``velvetleaf_lsc_eco1`` beside the base's. No configuration or target of
this tree builds that level, since release 1.1 is rebuilt from its own
commit, d1e18b6, whose ``runs/signoff.csv`` keeps them. Commit c95a12f
removed them, so the file holds only levels that this tree's ``make
signoff`` signs off.

Run fix-1p-c is the derivative's whole sign-off on run clean-1p-b's build
(the final database of commit a06acc5, whose flow inputs the later commits
do not change), with ``signoff run signoff/velvetleaf_lsc_1p.toml -j 4``
without ``--record``, then the project's checks of ``make signoff-1p``.
Besides the two misses of run clean-1p-b (section 11), which it repeated to
the digit, it gave::

   PASS  drc          3 of 3 items passed, 5232 s
   FAIL  goals        3 of 4 items passed, 0 s
         fail power_mw: 36.279 (at most 31.6)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for velvetleaf_lsc_1p: run once with --record, and commit it
   figures: ... die_area_um2=2.8317e+06 core_area_um2=2.7591e+06 cell_area_um2=7.4932e+05 wire_length_um=4.3205e+06 power_mw=36.279 ...

The record error belongs to a run without ``--record``; ``make signoff``
records. The die-area goal passes (2,831,687 um2 against at most
2,850,000). The power goal does not. The sign-off's instance power file,
summed by kind of cell against run release-2.0e's, gives the cause:

.. table:: Power on the workload by kind of cell (sums of the sign-off's instance power file)

   ==============================  =====================  =====================
   Kind                            release-2.0e           fix-1p-c
   ==============================  =====================  =====================
   SRAM macros                     7.186 mW (6)           5.258 mW (6)
   Flip-flops                      11.136 mW (5,370)      11.841 mW (5,789)
   Clock gates                     0.297 mW (141)         0.364 mW (156)
   Buffers, inverters, delays      8.892 mW (9,677)       13.170 mW (12,833)
   Other logic                     4.084 mW (18,833)      5.646 mW (24,115)
   Total                           31.594 mW              36.279 mW
   ==============================  =====================  =====================

The single-port macros save 1.93 mW, and the buffers and the logic of the
line buffer's selects cost 5.8 mW more. Of the buffers' 4.28 mW, the
fanout buffers take 1.20 mW more (4,296 against 3,291), the wire buffers
0.44 mW (1,203 against 579), the channel buffers 1.24 mW (920, none in the
base) and the capacitance buffers 0.24 mW (106 against 6); the clock tree's
buffers differ by less than 0.3 mW.

Of the project's checks, the scan flush and the four-state check had passed
beside run clean-1p-b (section 11); the enable slack (worst +0.149 ns setup
at slow, ``beat`` to slot 1's pair data) and the floorplan check passed.
The port timing and the views test failed: ``scripts/port_timing.py`` read
the base's flow settings alone, so it loaded the two-port macro's LEF for
the derivative's views and every session stopped::

   [ERROR ORD-2013] instance g_slot\[0\].u_sram.u_macro LEF master RM_IHPSG13_1P_512x64_c2_bm_bist not found.

The script takes the level's settings since commit 3ca096b (``--config``,
which ``make signoff-1p`` and its views test pass), and three scripts read
settings through one module since commit bf1470d. On the same views it
passes: 6 sessions, worst port slack +0.068 ns hold at fast on the taps and
+0.473 ns setup at slow from ``sts_tready``. On both levels' builds
``enable_slack.py`` and ``port_timing.py`` gave the previous scripts'
reports but for paths and session times, and ``clock_power.py`` on run
clean-3b's power report wrote the previous script's tables and messages
unchanged.

``signoff/pending`` lists the derivative's three misses with their figures
and causes (commit 22a64dc): ``velvetleaf_lsc_1p:slack:setup/func/slow_1p08V_125C``,
``velvetleaf_lsc_1p:antenna:nets`` and ``velvetleaf_lsc_1p:goals:power_mw``.
A run of the antenna, slack and goals checks on the same build marked all
three ``open`` with their rows.

Runs clean-3c (base) and clean-1p-c (derivative) are ``make signoff
THREADS=7``, started at 13:47 in a fresh clone of commit c95a12f with an
empty build folder, the command of the report. Commits 3ca096b, 22a64dc
and bf1470d change only ``signoff/pending``, the project's scripts, their
tests, the Makefile's script lines and the README, and the clone was
fast-forwarded to each while the flow ran, before any step that reads
those files: the run's stages read the same flow inputs as commit
bf1470d, and its sign-off and scripts read that commit's files. Every
stage repeated runs clean-3b and clean-1p-b byte for byte (ECO databases
MD5 ``b7720f14`` and ``cc931dd4``, GDS ``0dfa9683`` and ``ad1037c1``, the
views' netlists equal), with the ECO rounds of section 11 and the same
``eco/misses.rpt`` in the derivative.

The base's sign-off ended::

   PASS  drc          3 of 3 items passed, 7630 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=31.594 period_ns=8.978 setup_slack_ns=0.3517 hold_slack_ns=0.06805 ...
   SIGNOFF PASS velvetleaf_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``runs/signoff.csv`` did not change. The scan flush (8 chains, 5,368
flops), the four-state check of both netlists, the enable slack, the
floorplan check, the port timing and the views test passed.

The derivative's sign-off, with the three rows of ``signoff/pending``,
ended::

   OPEN  antenna      0 of 1 items passed, 222 s
   OPEN  slack        38 of 39 items passed, 344 s
   PASS  drc          3 of 3 items passed, 4595 s
   OPEN  goals        3 of 4 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=2.8317e+06 ... power_mw=36.279 period_ns=8.978 setup_slack_ns=-0.21119 hold_slack_ns=0.066817 ...
   SIGNOFF OPEN velvetleaf_lsc_1p (not signed off): 26 passed; open: antenna, slack, goals; not applicable: frozen, rebuilt, levels, faults, record

with the figures of run fix-1p-c, and its 15 figures were written to
``runs/signoff.csv``, which this record's commit holds. The scan flush (8
chains, 5,787 flops), the four-state check of both netlists, the enable
slack, the floorplan check, the port timing and the views test passed.
``make signoff`` ended with exit 0 at 18:54, 5 hours 7 minutes after it
started; the derivative's chain is the longer (three ECO rounds, about 50
minutes each, and a sign-off of 80 minutes, DRC 4,595 s of it).

13 Open
=======

The derivative misses setup in the function mode at slow by 0.211 ns, one
antenna rule (section 11) and its power goal, 36.279 mW against at most
31.6 (section 12). The three stand in ``signoff/pending``, so its sign-off
reads SIGNOFF OPEN, and neither it nor release 3.0 is signed off. The next
floorplan step is to keep only a band in front of each pin row for the
macros' cells (the flow's ``CHANNEL_RESERVE``) and let the rest of each
channel take logic. The power goal needs fewer buffers on the line
buffer's selects and in the channels as well.
