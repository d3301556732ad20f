.. ======================================================================
.. release_1_1_bench.rst
.. Release 1.1 bench at every tile column, tag faults
.. ======================================================================

==================================================
Release 1.1: bench at every tile column, tag faults
==================================================

1 Cause
=======

Release 1.1 was signed off (run release-1.1, commit 2e097cc) with a bench
that sends at most 20 tile columns, so that one bench served every allowed
``TILES_PER_ROW``. The block is built with ``TILES_PER_ROW`` = 24, and the
reset geometry itself (a 1920-pixel line in tiles of 80) has 24 tile columns,
so tile sets 20 to 23 had never been simulated, on the RTL or on a netlist.
An extra mutant draw (seed 3) left tile set 22's column select stuck at 1
alive for that reason. The tag cause (interface specification, section 8,
cause 4) had no run at all, since it needs a corrupted line-buffer word, and
tile rows beyond 255 had none either.

2 Fix
=====

Only the ECO level's bench, its design file and a test of the project's own
changed. No RTL, netlist, layout or flow script of either release changed,
and release 1.0's bench in ``tb/`` is locked as it was.

* ``eco/design.json`` gives the bench the define ``TILES_PER_ROW=24``, equal
  to the RTL default, so the same bench runs on the RTL and both netlists. A
  bench built without it stops at its start, and a define that differs from
  the block fails the status overflow check of the backpressure run.
* ``eco/tb.patch`` adds the tests columns (after clean) and rows (after
  config), still twelve runs: a 1920 x 8 frame in 24 tiles of 80 with a
  distinct largest difference in every column, a 188-pixel frame whose last
  of 24 columns is 4 pixels wide, and a 32 x 512 frame of 256 tile rows with
  differences in the first and the last tile row (test plan, section 7).
  Each check failed once with one expected value changed.
* ``tests/fault/`` flips tag bits of stored words in the kit's SRAM model on
  release 1.1's RTL and checks the tag cause and ``fault`` 4 cycles after
  the read of the word, which the interface specification now states in
  section 8 (test plan, section 7). ``make test`` runs it. With the tag
  compare tied off in a copy, its flip cases fail.

3 Runs
======

The runs below checked the change, each at ``THREADS=7`` where it builds.

.. table:: Runs

   ==============  ============================================================
   Run             What and where
   ==============  ============================================================
   geometry-b      ``signoff run signoff/velvetleaf_lsc_eco1.toml`` with
                   ``--only lock,design,bench,coverage,mutants``, ``--only
                   gatesim`` and ``--only mutants --seed 2`` and ``--seed 3``,
                   each with its own ``--out``, on commit d1e18b6; the gate
                   runs on run release-1.1's netlists
   tag-fault-a     ``make eco1-tag-fault`` on commit e8ebb1f
   release-1.1b    ``make signoff THREADS=7`` and then ``make release`` in a
                   fresh clone of commit d1e18b6 with an empty build folder
                   (section 5)
   ==============  ============================================================

4 Mutant draws before and after
===============================

The extra draws use ``signoff run --only mutants --seed N``. Each draw takes
30 mutants of all logic and 20 control mutants, and the counts below leave out
the mutants that it sets aside by rule.

.. table:: Extra mutant draws of the ECO level, mutants caught

   ======  ========  ====================  ====================  ====================
   Seed    Draw      Release commit        After test geometry   With this change
                     (run release-1.1)     (run geometry-a)      (run geometry-b)
   ======  ========  ====================  ====================  ====================
   2       all       28 of 30              29 of 30              29 of 30
   2       control   20 of 20              20 of 20              20 of 20
   3       all       30 of 30              30 of 30              30 of 30
   3       control   15 of 20              18 of 20              19 of 20
   ======  ========  ====================  ====================  ====================

The columns test catches tile set 22's column select stuck at 1. The survivors
are SRAM slot 3's ``write_q`` stuck at 1 (seed 2) and ``u_linebuf_rd.active``
never reset (seed 3, control). Both stay listed with their reasoning in the
test plan, section 7: the stuck write register only writes the last word again
at its own address, and the read side's ``active`` flag is set again by the
bank copy before any read can issue after a reset. A copy of the RTL without
that reset passed every run. No proof was run for either.

5 Whole run
===========

Run release-1.1b is ``make signoff THREADS=7`` in a fresh clone of commit
d1e18b6 with an empty build folder, both levels from synthesis, and then
``make release`` on the same build. Times from the build's files and log:

.. table:: Run release-1.1b

   ==========================================  ==========  ==========
   Step                                        Ended       Minutes
   ==========================================  ==========  ==========
   ``make signoff`` started                    19:35       -
   Release 1.0, synthesis to hand-off views    20:16       41
   Release 1.1, patched sources to views       20:33       17
   Both sign-off runs side by side, scripts    22:20       107
   ``make release``                            22:37       17
   ==========================================  ==========  ==========

``make signoff`` ended with exit 0 and left ``runs/signoff.csv`` unchanged,
so every recorded figure of both levels equals that of run release-1.1.
From its log::

   PASS  bench        15 of 15 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 294 s
   PASS  drc          3 of 3 items passed, 6125 s
   SIGNOFF PASS velvetleaf_lsc_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SCAN FLUSH PASS (8 chains, 5368 flops, 57 s)
   ENABLE SLACK PASS (slow, fast, 35 s)

   PASS  drc          3 of 3 items passed, 6337 s
   SIGNOFF PASS velvetleaf_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN FLUSH PASS (8 chains, 5365 flops, 50 s)
   ENABLE SLACK PASS (slow, fast, 36 s)

The four-state check passed on both netlists of each level, and the floorplan
check on both databases. On the ECO level the bench passed all twelve runs
(clean,columns and config,rows among them), coverage gave lines 551 of 551 and
branches 198 of 199 (not ``lsc_linebuf_wr.sv`` line 117, its else branch),
mutants 30 of 30 and 20 of 20, and gate simulation passed every run on the
resynthesized and the final netlist from three random starts and from all ones
(24 items). Release 1.0's level ran its locked bench, unchanged (lines 546 of
546, branches 196 of 197).

``scripts/compare_builds.py`` against run release-1.1's build: release 1.0
``COMPARE IDENTICAL`` at every stage through GDS and every view (finish DEF
c37c0eea23bbfaa8, GDS 61e65fef6a6cd0c8); release 1.1 ``COMPARE IDENTICAL`` at
synthesis, floorplan, placement, the ECO database, finish, GDS and every view
(``--stages``, since the ECO's flow folder holds no scan, grid, tree or routing
stage of its own). The patch, placement, route0, repair1 and route1 databases
and the frozen table are equal byte for byte (``cmp``). The ECO level's frozen
figures are therefore those of run release-1.1: 41 cells added, 3 removed, 13
resized, 8 moved, 157 nets rerouted, and the slack of both levels is that of
the release 1.1 record, section 6 (func slow setup +0.474 ns and fast hold
+0.098 ns on the ECO level).

``make release`` on the same build, both levels side by side, ended with exit
0::

   PASS  drc          3 of 3 items passed, 850 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS velvetleaf_lsc_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 859 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS velvetleaf_lsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The continuous-integration run (``.ci/run`` with an empty ``HOME``, in a
fresh clone of commit d1e18b6) and the sign-off runs of run geometry-b ran
beside the first hour of this run, so its times are longer than those of run
release-1.1.

6 Not done
==========

* ``test_mode`` with a high ``scan_en`` has no run.
* The collision row for a cause raised in the cycle of a frame record's push
  has no test: no port stimulus reaches it without an underrun.
* The bench was also run at ``TILES_PER_ROW`` = 20 and 40, on copies of the
  patched RTL with that default and the define set to match (every run
  passed). The netlists, coverage and mutants were not run at those values.
* The fault-injection run covers one geometry, one lead and word 16 of a
  line. Word 0 of a line is held in registers and never read from the SRAM,
  so a flip there is not seen, and those registers were not injected.
