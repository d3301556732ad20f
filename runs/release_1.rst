.. ======================================================================
.. release_1.rst
.. Repeatable flow, ECO rounds and the release run
.. ======================================================================

================================================
Release-1: a repeatable flow and the release run
================================================

1 Runs
======

.. table:: Runs

   ===========  ==============================================================
   Run          What and where
   ===========  ==============================================================
   route-5      Commit 4662f6a, ``THREADS=8``, the last signed-off build
                (Route-2 to route-5 record, section 7)
   clone-5      A clean clone of 4662f6a, ``make views THREADS=8``
   rep-a,       Global and detailed routing of route-5's clock-tree database,
   rep-b        twice side by side at ``THREADS=7``
   eco-try-1,   The ECO stage on route-5's routed database with only the
   eco-try-2    repaired nets' wires removed (try-2 also kept the stored
                route guides of the other nets)
   eco-try-3    Hold repair and incremental routing on release-1's routed
                database, with parasitics read from SPEF (section 3.2)
   eco-a        The ECO stage of commit a13231d on a build at ``THREADS=7``,
                stopped in its second round
   release-0,   ``make signoff THREADS=7`` and ``make views THREADS=7`` in two
   release-0b   fresh clones of commit 91ba722; release-0 stopped in the ECO
                stage's second round (section 3.3), and release-0b was
                stopped with it
   eco-b        The ECO stage of commit 0c56c1e on eco-a's routed database,
                stopped in its second round (section 3.3)
   release-1    ``make signoff THREADS=7`` in a fresh clone of commit 0c56c1e,
                with ``build/`` a link to an empty folder. It was stopped
                three times, and the clone moved to commits 87589bd, 74bc1f2
                and 7fb307c, which change only the ECO stage (sections 3.3
                and 3.4). Each time ``make signoff THREADS=7`` ran again: the
                stages through detailed routing stood from the first start,
                and the ECO stage on ran anew
   release-1b   ``make views THREADS=7`` in a fresh clone of commit 87589bd,
                moved to 74bc1f2 and 7fb307c in its ECO stage in the same way
   ===========  ==============================================================

2 A flow that repeats
=====================

2.1 Where two builds parted
---------------------------

``scripts/compare_builds.py`` writes each stage's database as DEF, leaves
out lines that carry a date, and compares the two builds stage by stage.
On route-5 against clone-5 it found synthesis, floorplan, scan, power grid
and placement identical, and the clock-tree database differed first, in
three cell orientations::

   cts              differs  6 lines differ
   first difference: cts
     -    - hold9366 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 221760 2109240 ) S ;
     +    - hold9366 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 221760 2109240 ) FS ;
     -    - u_tile_accum.g_set\[21\].value\[8\]_reg sg13g2_sdfrbpq_1 + PLACED ( 212160 2116800 ) FS ;
     +    - u_tile_accum.g_set\[21\].value\[8\]_reg sg13g2_sdfrbpq_1 + PLACED ( 212160 2116800 ) S ;
     -    - u_tile_accum.g_set\[23\].value\[8\]_reg sg13g2_sdfrbpq_1 + PLACED ( 211680 2113020 ) FN ;
     +    - u_tile_accum.g_set\[23\].value\[8\]_reg sg13g2_sdfrbpq_1 + PLACED ( 211680 2113020 ) N ;

The two clock-tree logs part at the same command, the last
``optimize_mirroring``::

   route-5   [INFO DPL-0020] Mirrored 16539 instances
   clone-5   [INFO DPL-0020] Mirrored 16538 instances
   route-5   [INFO DPL-0022] HPWL after           2150883.2 u
   clone-5   [INFO DPL-0022] HPWL after           2150888.4 u

The Route-2 to route-5 record (section 8) says that the clock tree came out
identical in clone-5; it did not, by these three cells.

2.2 Cause and fix
-----------------

OpenROAD's mirroring (``OptimizeMirroring::run`` in its detailed-placement
module) collects the nets from a hash table keyed by their addresses in
memory and sorts them by half-perimeter with an unstable sort, so nets of
equal span are visited in an order that changes from one process to the
next, and each decision depends on the ones before. The command has no
setting for its order.

The flow now calls its own ``mirror_cells`` (``flow/mirror.tcl``) at both
places where it called ``optimize_mirroring``, after placement and after
the clock tree. It visits nets longest first and by name where two are
equal, and the pins of each net by cell and pin name. On route-5's placement
before mirroring it mirrored 12,963 cells for 35,924 um less half-perimeter,
against 12,927 cells and 35,787 um for ``optimize_mirroring``, and two runs
gave the same DEF.

2.3 Routing repeats
-------------------

Rep-a and rep-b routed route-5's clock-tree database globally and in detail
at ``THREADS=7``. Their global-route and detailed-route databases were
identical to each other and to route-5's own at ``THREADS=8`` (MD5 of the
databases 95f9b11e and 00266d0e). Global routing, repair, antenna repair
and detailed routing therefore repeat on one input, at either thread count.
The flow now pins ``THREADS`` to 7, so that two builds fit the machine's 15
cores side by side.

GDS is written without the time stamps in its library and cell headers.

2.4 Two clean builds
--------------------

Release-1 and release-1b are two builds of commit 7fb307c from fresh clones
at ``THREADS=7`` (with the ECO-stage commits between, section 1), run side by
side. ``scripts/compare_builds.py`` found them identical at every stage,
through GDS and the hand-off views::

   compare_builds: release-1 against release-1b
   synth            same     183040 lines, 8e0ca22019cfa987
   floorplan        same     58511 lines, 49f44ea0ce32dc3b
   scan             same     59182 lines, ac4a15b8c33a08c9
   pdn              same     121921 lines, 9e17fc5a22b10b59
   place            same     130490 lines, 6569b3af73d2ebc9
   cts              same     136780 lines, 1f3cf343f16f7fe2
   groute           same     137224 lines, 3d2403bc2ae6b1db
   droute           same     697210 lines, 8385eb87c05a7ff3
   eco              same     701510 lines, bcd2e46a860f3681
   finish           same     1141342 lines, c37c0eea23bbfaa8
   gds              same     1 lines, 61e65fef6a6cd0c8
   views lef        same     1274 lines, f9d66fcd6d775aae
   views netlist    same     157473 lines, a9f65437fd4e0c8e
   views spef slow  same     1911105 lines, 6f2982bb77f332d0
   views spef fast  same     1911105 lines, 540dcac5010b5e75
   views lib slow   same     3642 lines, 07faee3147d1d212
   views lib fast   same     3642 lines, e162b94cd7314b8c
   COMPARE IDENTICAL

Under commit 74bc1f2 the two builds had compared identical in the same way.

Lines that carry a date (the DATE line of DEF and SPEF, a Liberty date, a
generator's comment) are left out; the GDS is compared byte for byte. The
ECO stage's rounds also repeated across builds: eco-a, release-0, eco-b and
both release-1 builds printed the same first-round lines (section 3.3).

3 A last repair that converges
==============================

3.1 The stage
-------------

The ECO stage (``flow/eco.tcl``) now works in rounds, each a session of its
own that reads the last round's database. A round estimates the nets that
repair will change by global routing, extracts the routed block, scales it
to the slow and fast corners as the views and sign-off do, and times it with
the flow's constraints, which leave ``scan_en`` and ``test_mode`` free and
so cover both modes. The stage ends when every endpoint has
``ECO_ACCEPT_MARGIN`` (0.07 ns) of setup and hold at both corners and no
pin is over the Liberty limits of slew and capacitance, which are
sign-off's. Fanout misses are counted and listed but call for no round
(section 3.3). Otherwise the round repairs slew (to the flow's 1.0 ns),
capacitance, setup and hold with margins of 0.10 ns, places only the new
and resized cells, and routes again. After ``ECO_ROUNDS`` (3) rounds of
repair the next round only extracts and times. The stage fails where an
endpoint is below zero, and it writes the database that its last
extraction timed, so sign-off times the routing that the last repair saw.
``eco/rounds.rpt`` lists each round.

With ``ECO_ROUNDS=0`` on eco-a's routed database the stage failed as it
should::

   Error: eco.tcl, 208 eco: below zero after 0 rounds: slow setup +0.439, slow hold -0.040, fast setup +2.810, fast hold -0.037

3.2 Routing only the repaired nets
----------------------------------

Eco-try-1 removed only the wires of the nets that repair had changed and
routed in the same session. The nets of the new and changed cells held no
wire by then. 359 other nets held a wire that turns into a point with an
extension, which the installed router reads back as a diagonal segment
(DRT-1010, which stopped the first form of the ECO stage: Route-2 to route-5
record, section 4). Their wires were removed too. The router's first pass then counted 306,191 violations,
where detailed routing had left none::

   [INFO DRT-0199]   Number of violations = 306191.
   Viol/Layer      Metal2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing    10551   1474      0   1761      0     47
   Min Area         84976  16449      0   2883      0     42
   Recheck             93    157      0     78      0      0
   Short            11615 118869      1  45037      1  12157

Eco-try-2 put back the stored route guides of the 34,057 nets that kept
their wires, in place of the guides of the session's global route, and
counted the same 306,191. The routed database itself holds no such turn
(``scripts/wire_turns.tcl`` counts 0 on route-5's detailed-route and final
databases), so the turns come from the repair session. Both tries were
stopped, and each round removes every signal wire and routes the block
again, about ten minutes a round.

Release-1's first sign-off run (section 3.4) then gave the likely cause:
its routing check notes that ``extract_parasitics`` drops the router's
patch wires, and both tries had extracted in the session that routed
afterwards, so the router met its own wires without their patches. That
fits the 84,976 Metal2 minimum-area violations, and not yet the shorts.
Eco-try-3 tested that on release-1's routed database: it read the stage's
own slow and fast SPEF of round 0 instead of extracting, repaired hold only
(537 new or changed cells), placed them, and routed in the same session
with ``-droute_end_iter 3``. The nets of the changed cells had no wire left
after incremental global routing, and no other wire was removed. The first
pass counted 1,055 violations (434 Metal2 and 213 Metal3 shorts in the
main) against 306,191, and the fourth 3, after 2.8 minutes of detailed
routing against about ten for the whole block. So the wires read back
well, and extraction in the routing session was the cause of the
minimum-area violations. The stage does not yet work this way: a round
that extracts in one session and repairs and routes in the next, with the
router's full iteration count, is the next step.

3.3 Eco-a and release-0
-----------------------

Eco-a ran the stage of commit a13231d, which kept all rounds in one
session, on a build at ``THREADS=7``::

   eco: round 0 extracted: slow setup +0.439, slow hold -0.040, fast setup +2.810, fast hold -0.037; 22 slew and 0 capacitance misses
   eco: round 1 repair: 35127 cells before, 35474 after, 638 new, resized or moved; wires of 34041 nets removed
   detail_route: 1 antenna rounds, 9.8 min
   eco: round 1 extracted: slow setup +0.452, slow hold +0.102, fast setup +2.809, fast hold +0.096; 10 slew and 0 capacitance misses

The ten slew misses after round 1 were one net, ``fanout9992``, at
1.13 ns against the flow's 1.0 ns, and two nets had nine loads against
Liberty's eight: the antenna diodes of the last detailed route. Eco-a was
stopped in its second round. Its round reports were written one folder too
deep (fixed in d1ee3b6).

Release-0 repeated eco-a's figures exactly, and its second round stopped in
repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_43849_/Y' and net '_16746_' at grid (529200, 1558800): found route to 2 pins, expected 3

Commit 0c56c1e gave each round a session of its own and judged rounds on
the Liberty limits, which are sign-off's (the flow's 1.0 ns slew limit is
tighter), fanout included. In eco-b the first round gave the same figures,
now read as 0 slew and 2 fanout misses, and the second round's session
stopped the same way: its global route of the routed block had left 15
nets with pins that it did not reach (EST-0026), ``_16746_`` among them.
Commit 87589bd then let a round estimate the nets that repair adds from
placement (extraction gives every routed net), remove every wire, and
route the block globally and in detail, as the routing stages do. In
release-1 under that commit the first round repaired 387 cells, and
detailed routing stopped after 60 iterations and 24.3 minutes with five
Metal5 shorts between two signal nets and a VSS strap over SRAM
``g_slot[3]``::

   violation type: Short
   	srcs: net:VSS net:net6699
   	bbox = (1038.9400, 1025.7050) - (1039.1400, 1027.9050) on Layer Metal5

Its second round found 9 fanout misses, again from antenna diodes, and
repaired once more. The run was stopped there. Commit 74bc1f2 went back to
0c56c1e's global-route estimates, which routed clean in eco-a and
release-0 and whose first round met the margins, and no longer lets
fanout call for a round: the flow counts every pin against Liberty's
limit of 8 and finds a few nets at 9 after every routing, while sign-off
read route-5's worst fanout as 6 (``wire7383/X``, at most 8). A second
round of repair can still stop with RSZ-0074; that is open.

3.4 The last round's database
-----------------------------

Under commit 74bc1f2 release-1 passed the ECO stage in one round of repair
and reached sign-off, whose routing check failed::

   FAIL  routing      5 of 9 items passed, 288 s
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
           fail rules/Min_Area/Metal2: 8406 in .../routing/violations.txt: _00032_ at 221.280 1801.380 um, ...
           fail rules/Min_Area/Metal3: 943 ...
           fail rules/Min_Area/Metal4: 156 ...
           fail rules/Metal_Spacing/Metal2: 9 ...

The last round had written its database after extracting it. Since commit
7fb307c the last round copies its input, which the round before wrote
straight after detailed routing, and which the last extraction timed. That
run was stopped during DRC; its other checks had passed, among them slack,
electrical (noting that antenna diodes count as capacitance and not as
fanout) and gatesim.

4 The release run
=================

4.1 Sign-off
------------

Release-1 (``make signoff THREADS=7``, commit 7fb307c, section 1) ended with
SIGNOFF PASS. The lines below are the tool's own::

   PASS  electrical   19 of 19 items passed, 108 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        39 of 39 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 232 s
   PASS  routing      6 of 6 items passed, 275 s
   PASS  ir           2 of 2 items passed, 425 s
   PASS  lvs          10 of 10 items passed, 555 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 5370 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS velvetleaf_lsc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The other passed checks were design, size, structure, equiv, bench,
crossings, coverage, antenna, parasitics, placement, corners, exceptions,
constrained, clocks, sdc, power, grid, mutants, macros and rtl. Lock does
not apply in a clone that has no locked copy beside it; in the checkout,
``signoff run --only lock`` passed (2 of 2 items). The run wrote its figures
to runs/signoff.csv (setup slack 0.452 ns, hold slack 0.096 ns, power
44.7 mW, 35,487 cells without fill, IR drop 0.16% on VDD and 0.10% on
VSS, 0 DRC violations).

The project's checks ran in the same ``make signoff`` and passed::

   SCAN FLUSH PASS (8 chains, 5365 flops, 43 s)
   XCHECK PASS (gates, 4 s)
   XCHECK PASS (gates, 5 s)
   ENABLE SLACK PASS (slow, fast, 32 s)
   check_floorplan: PASS

The two four-state checks are on the synthesized and the final netlist. The
enable slack at the slow corner is +0.888 ns from the beat registers and
the advance nets to any endpoint and +2.844 ns to the clock-gate and SRAM
read enables; at the fast corner hold is +0.316 ns.

4.2 Correlation
---------------

``scripts/correlation.py`` sets the views stage's figures (one corner a
session, on the SPEF of that corner, with each mode's constraints) beside
sign-off's::

   =====  ======  =====  ==========  ==========  ===========
   Mode   Corner  Check  Flow (ns)   Sign-off    Difference
   =====  ======  =====  ==========  ==========  ===========
   func   slow    setup      +0.452      +0.452       +0.000
   func   slow    hold       +0.102      +0.102       +0.000
   func   fast    setup      +2.808      +2.808       +0.000
   func   fast    hold       +0.096      +0.096       -0.000
   shift  slow    setup     +27.946     +27.946       +0.000
   shift  slow    hold       +0.102      +0.102       +0.000
   shift  fast    setup     +29.018     +29.018       -0.000
   shift  fast    hold       +0.096      +0.096       -0.000
   =====  ======  =====  ==========  ==========  ===========

They agree to the picosecond: both read the same scaled extraction and the
same Liberty files, one corner at a time, and the ECO stage's last round
gave the same functional figures from its own extraction (+0.452 ns setup,
+0.102 and +0.096 ns hold). Sign-off's typical corner, which the flow does
not time, gave hold +0.134 ns. Route-5 signed off hold +0.035 ns at the
fast corner; its ECO stage had repaired on one routing and handed on
another.

4.3 Stages
----------

``scripts/stage_rows.py`` gave the run-table rows (setup at the slow corner,
hold the worse corner; the ECO row and the final row time the routed block
after the ECO stage's one round)::

   release-1,place,24,0.013,0.000,n/a,n/a,n/a,31331,54.85,7fb307c
   release-1,cts,24,0.085,0.000,0.074,n/a,n/a,34816,57.63,7fb307c
   release-1,groute,24,-0.030,-0.110,0.036,0,n/a,35098,57.71,7fb307c
   release-1,droute,24,0.439,0.000,-0.040,n/a,0,35121,57.71,7fb307c
   release-1,eco-1,24,0.452,0.000,0.096,n/a,0,35487,57.86,7fb307c
   release-1,final,24,0.452,0.000,0.096,n/a,n/a,35487,57.86,7fb307c

5 Not checked
=============

The kit's density rules were not run, and sign-off notes so; the block has
no fill. The SRAMs are black boxes to DRC and LVS. Sign-off's rtl check
rests 150 of 18,032 compare points on random simulation instead of a proof.
Power comes from a run without cell delays. The ECO stage's second round
and incremental routing are open (section 3).
