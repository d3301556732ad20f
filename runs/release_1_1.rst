.. ======================================================================
.. release_1_1.rst
.. Functional ECO of release 1.1 on release 1.0
.. ======================================================================

===============================================
Release 1.1: functional ECO on release 1.0
===============================================

1 Runs
======

Release 1.1 adds the frame cause bits of the frame record (interface
specification, section 7.3) as an all-layer functional ECO on release 1.0's
final database. The runs below made and checked it. Each ran at
``THREADS=7`` unless stated.

.. table:: Runs

   ==============  ============================================================
   Run             What and where
   ==============  ============================================================
   eco-route-1.0   The extraction, repair and routing scripts of the ECO on
                   release 1.0's final database, two full rounds with a hold
                   margin raised to 0.12 ns so that repair had work, then the
                   flow's finish stage and ``signoff run --only
                   routing,antenna``, at ``THREADS=6``
   eco1-ci         ``make eco1-bench-check``: lock, design, bench, coverage and
                   mutants of the ECO level
   eco1-a          ``make -C eco rounds`` and ``make -C eco views`` in
                   ``build/eco1`` on run release-1.0's build, then
                   ``signoff run signoff/velvetleaf_lsc_eco1.toml --record``
                   and the project's scripts on the ECO database
   eco1-b          ``make -C eco rounds BUILD=build/eco1b``, the same stages
                   again from the patched sources in a second folder
   release-1.1     ``make signoff THREADS=7`` and then ``make release`` in a
                   fresh clone of commit 2e097cc with an empty build folder:
                   both levels from synthesis, both sign-off runs and the
                   project's scripts on both final databases (section 6)
   ==============  ============================================================

Run eco1-a's stages ran on the commits of this record's landing; the scripts
changed afterwards only in comments and in one report section (the cells
that routing adds). Run eco1-b ran those final stages, and its database
equals eco1-a's byte for byte at every stage from the patch to the repaired
and routed database (``patch``, ``rounds/route0`` and ``flow/eco``). The
frozen table that the sign-off includes was written from eco1-b's records.

2 The change
============

The patches in ``eco/`` are applied to a copy of release 1.0's RTL, bench and
model in ``build/eco1/src``. The RTL patch adds three flip-flops beside the
fault causes in ``lsc_fault_ctrl``, set by the gross, bucket and status
overflow causes and cleared only when a frame record enters the status FIFO,
and drives them into word 1 [18:16] of the FIFO's frame-record data in
``lsc_report``. The frozen synthesis script made 28,578 cells of the patched
RTL against 28,685 of release 1.0 (5,370 flops against 5,367). ABC's
structure differs across the block, so the patch works from functions, not
from gate names.

3 Netlist patch
===============

``eco/patch_netlist.py`` reads release 1.0's final database and the
resynthesized netlist, and simulates both on 4,096 random values of every
register, macro output and input port. It compares the next state of every
register, the enables of the clock gates, the macro inputs and the outputs.
Run eco1-a::

   patch_netlist: 12801 endpoints, 78 changed, 3 new registers
   patch_netlist: 78 changed endpoints and 13 taps proved equal to the new netlist
   patch_netlist: the changed endpoints' cones in the new netlist hold 532 logic cells and 613 nets
   patch_netlist: 78 endpoints changed (3 buffer trees driven anew, 0 pins moved), 14 cells added
   (1 sg13g2_a21oi_1, 2 sg13g2_inv_1, 2 sg13g2_mux2_1, 1 sg13g2_nand2_1, 1 sg13g2_nand3_1,
   1 sg13g2_nor2_1, 3 sg13g2_o21ai_1, 3 sg13g2_sdfrbpq_1), 3 removed, 13 nets tapped, 38 nets changed

The 72 changed FIFO data pins (24 entries, bits 16 to 18) hang on three
buffer trees, each fed by one gate of the old frame-record select. Every leaf
of each tree takes the same new function, so the new select drives the tree's
root and the buffers and their wires stay. The three old select gates were
left without loads and swept. The new registers take their cones from 13
existing nets that z3 proved equal to nets of the resynthesized netlist,
among them the raised bucket cause, so the bucket comparison is not copied.
Only 11 gates had no equal. The proof covers the taps and the 78 changed
endpoints, and the random comparison covers all 12,801.

The new registers are scan flops of the same kind as their neighbours. Each
takes the nearest leaf of the register clock tree and the nearest reset and
scan-enable nets with fewer than eight loads, and goes into the scan chain
ahead of the nearest scan flop, so three chains grow by one flop.
``eco/place.tcl`` removes the fill, locks every other cell and places the
14 new cells (largest move 29.9 um from the estimated places). It routes the
block globally with every wire held apart, because the detailed router takes
a net's route from its stored guides and the new nets have none, and an
incremental global route in a fresh session saw none of the patch's changes.

4 Routing and repair rounds
===========================

The changed nets are routed with every other wire in place, in a session
that never extracts. Each round then extracts in a session of its own and,
while an endpoint has less than 0.07 ns or a pin is over the Liberty slew or
capacitance limit, repairs in a second session on that extraction and routes
the nets whose pins changed or moved in a third. The repair session holds
every wire apart from its net while it works, because the incremental global
router otherwise destroyed the wires of every net that a repair trial
touched, undone trials included (2,812 nets in one trial of run
eco-route-1.0), and puts them back where the pins stayed.

The table below gives run eco1-a's steps. "Nets rerouted" counts the listed
nets and the neighbours whose wiring the router changed.

.. table:: ECO steps of run eco1-a

   ============  ==========================  ============  ======================  ========
   Step          Cells                       Nets          Router violations       Time
                                             rerouted      by pass
   ============  ==========================  ============  ======================  ========
   patch         +14, -3                     38 changed    -                       10 s
   place         14 placed                   -             -                       0.5 min
   route0        -                           38 + 14       120 ... 0 (4 passes)    2.6 min
   extract0      -                           -             -                       0.4 min
   repair1       +27, 13 resized (8 moved)   90 changed    -                       0.6 min
   route1        +1 antenna diode            90 + 19       291 ... 0 (4 passes),   4.8 min
                                                           antenna 10 ... 0
   extract1      -                           -             -                       0.6 min
   ============  ==========================  ============  ======================  ========

From the patched sources to the repaired and routed database took 10
minutes in run eco1-b. Extract0 found fast hold at +0.051 ns, below the
0.07 ns that the stage accepts. The stage's hold report lists the slow
corner only; the fast path was looked up afterwards in an OpenROAD session
on route0's database with extract0's parasitics (``report_checks
-path_delay min -corner fast``). The three worst are scan shift paths at the
new flops, a flop's Q straight to the next flop's scan input:

.. table:: Worst fast-corner hold after route0 (looked up on run eco1-a's database)

   ============================================  ===========================  ==========  ======
   Startpoint                                    Endpoint (scan input)        Clock skew  Slack
   ============================================  ===========================  ==========  ======
   ``frame_causes[0]_reg``                       ``u_report.entry[544]_reg``  +0.168 ns   +0.051
   ``u_frame_params.g_field[12].value[7]_reg``   ``frame_causes[1]_reg``      +0.122 ns   +0.075
   ``u_report.entry[1037]_reg``                  ``frame_causes[2]_reg``      +0.122 ns   +0.087
   ============================================  ===========================  ==========  ======

The new flops hang on clock-tree leaves whose arrival differs from their
chain neighbours' by 0.12 to 0.17 ns, and a Q-to-scan-input path has no
logic to absorb it. Repair1 added 27 buffers and resized 13 cells, and
extract1 met the margin, so the stage ended after one round.

Slack at each step follows, in ns, from the stage's own extraction
(extract0, extract1) and from the views' reports (final).

.. table:: Slack before and after

   ====================  ==========  =========  ==========  =========  ===========  ==========
   Database              Slow setup  Slow hold  Fast setup  Fast hold  Shift setup  Shift hold
                                                                       (slow)       (fast)
   ====================  ==========  =========  ==========  =========  ===========  ==========
   Release 1.0 (views)   +0.452      +0.102     +2.805      +0.096     +27.946      +0.096
   After route0          +0.465      +0.102     +2.806      +0.051     -            -
   After round 1         +0.474      +0.102     +2.801      +0.098     -            -
   Release 1.1 (views)   +0.474      +0.102     +2.804      +0.098     +27.945      +0.098
   ====================  ==========  =========  ==========  =========  ===========  ==========

The second round did not run here because the first met the margin. Run
eco-route-1.0 ran two full rounds on release 1.0's database, where release
1.0's own ECO stage had stopped in its second round with RSZ-0074. The
guides that the base flow stored for 17 nets miss a pin (EST-0026), and a
repair along such a route stops there, so the repair session keeps the
named nets out of timing repair, and runs ``repair_design`` on placement
estimates. Both rounds ran to their end:

.. table:: Run eco-route-1.0

   ========  =======================  ============  ==================  =======  ==========
   Round     Cells                    Nets          Router violations   Antenna  Route time
                                      rerouted      by pass             rounds
   ========  =======================  ============  ==================  =======  ==========
   1         +268, 12 resized, +4     569 + 119     590 232 238 4 0     3        11.8 min
             diodes
   2         +14, 2 resized, +1       34 + 8        46 11 13 0          1        5.8 min
             diode
   ========  =======================  ============  ==================  =======  ==========

Its fill was put back by the flow's finish stage, and ``signoff run --only
routing,antenna`` passed on the result (routing 6 of 6, antenna 1 of 1).

5 Sign-off of the ECO level
===========================

``signoff/velvetleaf_lsc_eco1.toml`` includes the locked limits, takes the
patched design (``eco/design.json``) and the resynthesized netlist, and
includes the frozen table that ``eco/frozen_except.py`` writes from the
stages' records (``make -C eco frozen`` fails where the committed table
differs from the build's). The frozen check keeps ports, pins, pin order,
outline, placement and clock tree against release 1.0's final database.
Its except list holds the 14 cells that change them: the three new
registers (clock tree sinks), the three swept select gates, and eight cells
that repair resized and the placer moved. The goals bound the cells added
and the nets rerouted by what copying the changed cones of the resynthesized
netlist would take (532 gates and 3 registers, 613 nets). The frozen check
alone on run eco1-a's database::

   PASS  frozen       7 of 7 items passed, 64 s
   figures: cells_added=41 cells_removed=3 cells_resized=13 cells_moved=8 nets_rerouted=157

The bench, coverage and mutants of the ECO level passed in run eco1-ci
(15 of 15 bench items, lines 551 of 551, branches 198 of 199, mutants 30 of
30 and 20 of 20).

The whole run of the ECO level on run eco1-a's database, with ``--record``,
ended::

   PASS  equiv        6 of 6 items passed, 47 s
   PASS  frozen       7 of 7 items passed, 118 s
   PASS  slack        39 of 39 items passed, 251 s
   PASS  drc          3 of 3 items passed, 4913 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS velvetleaf_lsc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup and hold at each mode and corner, in ns, from that run:

.. table:: Sign-off slack, run eco1-a

   =======  ===========  ==========  =========
   Mode     Corner       Setup       Hold
   =======  ===========  ==========  =========
   func     slow         +0.474      +0.102
   func     typical      +2.024      +0.134
   func     fast         +2.804      +0.098
   shift    slow         +27.945     +0.102
   shift    typical      +28.638     +0.134
   shift    fast         +29.018     +0.098
   =======  ===========  ==========  =========

Power on the workload is 44.8 mW (44.7 mW in release 1.0), and the static
drop 0.16% on the worst rail. The project's scripts on the ECO database:
``SCAN FLUSH PASS (8 chains, 5368 flops)``, chains 1 to 3 at 672 flops;
``XCHECK PASS`` on the resynthesized and the final netlist; ``ENABLE SLACK
PASS`` (slow setup +2.845 ns at the gate and read enables, fast hold
+0.337 ns); ``check_floorplan: PASS``.

6 Release run
=============

Run release-1.1 is the release run of release 1.1: ``make signoff
THREADS=7`` in a fresh clone of commit 2e097cc, with an empty build folder
and the locked limits beside the clone, so that the lock check ran. Release
1.1's release commit is 2e097cc. The run's times, from the build's files:

.. table:: Run release-1.1

   ==========================================  ==========  ==========
   Step                                        Ended       Minutes
   ==========================================  ==========  ==========
   ``make signoff`` started                    14:23       -
   Release 1.0, synthesis to hand-off views    14:53       30
   Release 1.1, patched sources to views       15:08       15
   Both sign-off runs side by side, scripts    16:48       100
   ==========================================  ==========  ==========

``make signoff`` ended with exit 0. Both levels, from its log::

   PASS  drc          3 of 3 items passed, 5360 s
   SIGNOFF PASS velvetleaf_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN FLUSH PASS (8 chains, 5365 flops, 60 s)
   XCHECK PASS (gates, 4 s)
   XCHECK PASS (gates, 5 s)
   ENABLE SLACK PASS (slow, fast, 42 s)
   check_floorplan: PASS

   PASS  frozen       7 of 7 items passed, 137 s
   PASS  drc          3 of 3 items passed, 5916 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS velvetleaf_lsc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN FLUSH PASS (8 chains, 5368 flops, 45 s)
   XCHECK PASS (gates, 4 s)
   XCHECK PASS (gates, 6 s)
   ENABLE SLACK PASS (slow, fast, 39 s)
   check_floorplan: PASS

The record check is not applicable in a run with ``--record``, which writes
the figures; runs/signoff.csv came out unchanged, so both levels' figures
equal those of runs release-1.0 and eco1-a. Sign-off slack in ns, run
release-1.1:

.. table:: Sign-off slack of both levels, run release-1.1

   =======  ===========  ================  ================
   Mode     Corner       Release 1.0       Release 1.1
                         setup / hold      setup / hold
   =======  ===========  ================  ================
   func     slow         +0.452 / +0.102   +0.474 / +0.102
   func     typical      +2.032 / +0.135   +2.024 / +0.134
   func     fast         +2.808 / +0.096   +2.804 / +0.098
   shift    slow         +27.946 / +0.102  +27.945 / +0.102
   shift    typical      +28.638 / +0.134  +28.638 / +0.134
   shift    fast         +29.018 / +0.096  +29.018 / +0.098
   =======  ===========  ================  ================

The ECO level's frozen figures: 41 cells added, 3 removed, 13 resized, 8
moved, 157 nets rerouted, as in run eco1-a. Bench 15 of 15, lines 551 of
551, branches 198 of 199, mutants 30 of 30 and 20 of 20.

``scripts/compare_builds.py`` on the build folders:

* Release 1.0 of run release-1.1 against run release-1.0: identical at
  every stage from synthesis through GDS and every hand-off view (finish
  DEF c37c0eea23bbfaa8 and GDS 61e65fef6a6cd0c8, the digests of run
  release-1.0). ``COMPARE IDENTICAL``.
* Release 1.1 of run release-1.1 against run eco1-a: identical at
  synthesis, the ECO database, finish, GDS and every hand-off view
  (``COMPARE IDENTICAL``; the base stages that the ECO build links to were
  compared in the line above). The patch, placement, route0, repair1,
  route1 and ECO databases are equal byte for byte (``cmp``), and the
  frozen table written by the run equals the committed one.

``make release`` on the same build, both levels side by side (exit 0, 12
minutes)::

   PASS  drc          3 of 3 items passed, 684 s
   SIGNOFF PASS velvetleaf_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 722 s
   SIGNOFF PASS velvetleaf_lsc_eco1: 31 passed; not applicable: rebuilt, levels, faults

On a block of over 10,000 cells ``--release`` leaves out the kit's extra
DRC rules, which the plain runs above included and passed. The record check
ran here and passed on both levels against runs/signoff.csv.

7 Not done
==========

* Extra mutant draws on the ECO level, beyond sign-off's own draw, left
  seven mutants that the bench of the release commit does not catch, all in
  release 1.0's logic (test plan, section 7). The test geometry, added after
  the release (section 8), catches four; three remain: SRAM slot 3's
  ``write_q`` stuck at 1, ``u_linebuf_rd.active`` never reset, and the
  column select of tile set 22 stuck at 1. No run sends more than 20 tile
  columns, so tile sets 20 to 23 at ``TILES_PER_ROW`` = 24 are not covered.
* The collision row for a cause raised in the cycle of a frame record's
  push has no test: no port stimulus reaches it without an underrun.
* Route.tcl's fallback for a pin without access point (DRT-1231) never ran.
* The repair session keeps out of timing repair only the nets whose stored
  guides the global router names as missing a pin (EST-0026).

8 After the release: test geometry
==================================

After the release commit, commit 9238921 gave the bench patch the test
geometry (test plan, section 7), run after borders as ``+test=borders,geometry``. It
changes the ECO level's bench only. Run geometry-a, in a clone of commit
17148ec with the bench patch and run list of commit 9238921,
the ECO level's gate netlists taken from run release-1.1's build:

.. table:: Run geometry-a

   ===========================================  ===========================================
   ``signoff run`` on the ECO level             Result
   ===========================================  ===========================================
   ``--only design,bench,coverage,mutants``     bench 15 of 15, lines 551 of 551, branches
                                                198 of 199, mutants 30 of 30 and 20 of 20
   ``--only gatesim``                           24 of 24
   ``--only mutants --seed 2``                  29 of 30 (before the test: 28), 20 of 20
   ``--only mutants --seed 3``                  30 of 30, control 18 of 20 (before: 15)
   ``--only bench``, one difference taken out   BENCH FAIL in the run borders,geometry:
   of the test                                  "geometry: 8 tiles with counts, 9 expected"
   ===========================================  ===========================================

A first form of the test, with tile rows of two lines, left the set 13
mutant alive (seed 2, 28 of 30); rows of three lines catch it. No whole
``make signoff`` ran with the test.


Commit d1e18b6 then gave the bench the block's ``TILES_PER_ROW`` and checks of
every tile column, which catch the set 22 survivor, and run release-1.1b
signed both levels off again with it (record "Release 1.1: bench at every tile
column, tag faults").
