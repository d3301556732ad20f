.. ======================================================================
.. release_2_0.rst
.. Release 2.0 outline, register gating and sign-off
.. ======================================================================

==================================================
Release 2.0: outline, register gating and sign-off
==================================================

1 Cause
=======

Run release-2.0a (commit c8de49f) signed off the folded head with its own
clock tree and both power goals (record "Release 2.0: a clock tree for
power", section 5), but left two items of the plan open. The floorplan
stage sized the core from the synthesized cell area, so the core came out
1567.20 x 2506.14 um against release 1.1's 1567.68 x 2509.92 um, and no
register had moved behind a gate yet. Release 1.1's baseline lists 149
registers that hold while their clock runs and whose load enable is true in
at most 2% of the workload's cycles, about 0.71 mW at their clock pins
(record "Release 1.1: where the clock power goes", section 10).

2 Outline
=========

The floorplan stage now takes the core from ``CORE_WIDTH`` and
``CORE_HEIGHT`` (1567.68 x 2509.92 um, 3,266 sites by 664 rows), the
outline that release 1.0 derived, and only reports the outline that
utilization and aspect would give (commit e12bcc7). The stage fails on a
width or height that is not a whole number of sites or rows. Runs
release-2.0b and release-2.0c logged::

   floorplan: utilization 0.52 and aspect 1.60 would give a core of 1567.20 x 2506.14 um
   floorplan: core 1567.68 x 2509.92 um (3934751 um2), utilization 51.93 %, aspect 1.6010

With the gates of section 3 the utilization at the floorplan is 51.90%,
inside the floorplan check's 52 +- 0.5%. Pins and macros are placed from
the outline, so they stand where release 1.1 had them.

3 Register gating
=================

142 of the 149 candidates moved behind eleven new gates from
``lsc_clock_gate`` (commit ec361ed, design plan, section 5.2), with
``count[0]`` of ``lsc_report`` and ``column[0]`` of ``lsc_tile_accum``, which
share their enables. The frame's sequence and slot joined the geometry gate
and the status FIFO's read pointer joined the second word's gate, both of
which already had the same enable. The seven candidates left are single
flops with enables of their own, each worth about 3 uW, about what a gate of
its own would draw.

Each gate takes the register's load enable, and the register loads on every
edge that passes. The enables that the RTL had written as nested ``if``
branches became the gate's enable and the data's select, for example
``restart | line_end`` for the write side's line state, where a restart
loads the frame's first line and a line end the next one.

Run gate-a (``signoff run --only lock,design,bench,coverage,mutants`` on the
gated RTL) passed with the figures below, against run fold-a on the folded
RTL before gating.

.. table:: Bench, coverage and mutants before and after gating

   =========================  ==============  ==============
   Figure                     Run fold-a      Run gate-a
   =========================  ==============  ==============
   Bench items                15 of 15        15 of 15
   Lines                      551 of 551      558 of 558
   Branches                   198 of 199      198 of 198
   Mutants                    30 of 30        30 of 30
   Control mutants            20 of 20        20 of 20
   =========================  ==============  ==============

The project's tag-fault run (``make tag-fault``) failed on the gated RTL at
first: every gated register with an asynchronous reset stayed at zero,
because Verilator starts each variable at zero with no edge, and a register
whose gate is shut during reset sees no clock to take the reset from. The
test now builds with ``--x-initial-edge``, which gives the reset's first
edge as a four-state simulator does, and passes (10 passed). The locked
bench and the four-state check (``scripts/xcheck.py``, RTL) passed without
change.

Synthesis gives 154 fewer cells, since the hold multiplexers of the gated
registers go, and 141 clock gates against 130.

.. table:: Synthesis and clock-tree stage before and after gating

   ======================================  ==================  ==================
   Figure                                  Run release-2.0a    Run release-2.0c
   ======================================  ==================  ==================
   Synthesized cells                       28,578              28,424
   Logic cells, buffers and ties aside     26,752              26,614
   Clock gates                             130                 141
   Clock-tree cells                        1,473               1,498
   Register insertion at slow, min         2.433 ns            2.375 ns
   Register insertion at slow, mean        2.725 ns            2.655 ns
   Register insertion at slow, max         3.077 ns            3.020 ns
   Hold buffers after the tree             1,013               968
   Setup, slow, after the tree             +0.308 ns           +0.226 ns
   Setup, slow, global route               -0.046 ns           -0.112 ns
   ======================================  ==================  ==================

4 An open net after the ECO's second routing
============================================

Run release-2.0c (``make signoff THREADS=7`` on commit ec361ed in a fresh
clone) routed with 18 nets at nine loads, the flow's count with the antenna
diodes, so the ECO stage ran one round of repair (39 hold buffers) and
routed the block again. The round after it met every margin::

   round  corner       setup      hold   slew    cap  fanout
   0      slow        +0.103    +0.215      0      0      18
   0      fast        +2.728    +0.066      0      0      18
   1      slow        +0.352    +0.278      0      0       0
   1      fast        +2.738    +0.094      0      0       0

Sign-off then failed its parasitics check at all three corners and passed
every other check (``SIGNOFF FAIL velvetleaf_lsc (not signed off): 28
passed; failed: parasitics``, DRC with the kit's extra rules in 8,117 s)::

   fail slow_1p08V_125C: 1 of 34319 loaded nets have no or partial parasitics (unrouted or open?): tie_lo_net_734

The net ties eight inputs of SRAM slot 4 low. Its stub to ``A_BIST_REN``
ends on another of the net's Metal2 wires in mid-segment, where the
router's wire has no junction, so the extraction (the flow's own and
sign-off's) leaves the pin's branch apart from the driver. The views' SPEF
shows the same split, and ``report_parasitic_annotation`` lists the net's
driver as partially annotated.

The ECO stage now counts such nets in every round and does not accept a
round that has one. The next round removes only those nets' wires, routes
them again on the routed block and extracts again (commit 3deae70). On run
release-2.0c's routed database the new round found the net, routed it again
in 4.0 minutes with no violation, and found no open net with the same slack
(setup +0.352 ns slow, hold +0.094 ns fast).

5 The release run
=================

Run release-2.0e is ``make signoff THREADS=7`` on commit 3deae70 in a fresh
clone with an empty build folder, 198 minutes from synthesis to the
last project check. Up to the ECO stage it repeated run release-2.0c. The
ECO rounds were::

   round  corner       setup      hold   slew    cap  fanout  open
   0      slow        +0.103    +0.215      0      0      18     0
   0      fast        +2.728    +0.066      0      0      18     0
   1      slow        +0.352    +0.278      0      0       0     1
   1      fast        +2.738    +0.094      0      0       0     1
   2      slow        +0.352    +0.278      0      0       0     0
   2      fast        +2.738    +0.094      0      0       0     0

Sign-off ended::

   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=31.594 period_ns=8.978 setup_slack_ns=0.3517 hold_slack_ns=0.06805
   SIGNOFF PASS velvetleaf_lsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan flush (8 chains, 5,368 flops), the four-state check on
both netlists, the enable slack at both corners, the floorplan check and
the port-timing script passed in the same run. The release run on the same
build (``make release``'s command, see below) ended with ``SIGNOFF PASS
velvetleaf_lsc: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, the record check among them, in 19 minutes.

A first ``make release`` was started on the same build as soon as the views
were written, beside ``make signoff``'s sign-off run, and failed its record
check, since ``runs/signoff.csv`` still held run release-2.0a's figures
(``power_mw: 31.594, recorded as 32.721``) until the sign-off run recorded
its own. The release run above came after the record. While the sign-off
run was going, a ``make -C flow image-routed THREADS=2`` in the clone
changed the thread count in the flow's stamps, so make ran the floorplan,
scan, power grid, placement and clock-tree stages again at 2 threads and
was stopped during global routing. Sign-off reads only the synthesized
netlist and the final database and GDS, which that left alone.
``make -C flow place THREADS=7`` then built the floorplan and placement
again before the floorplan check of ``make signoff`` ran, and both
databases came out byte for byte equal to run release-2.0c's (``md5sum``).
Because the stamps of the later stages had changed, ``make release`` would
have rebuilt every stage after placement, so its one command,
``signoff run signoff/velvetleaf_lsc.toml -j 7 --release --out
build/signoff_release``, was run on the build directly. Its run-table rows are those of the ECO stage and the final views only,
and the figures of the placement, clock-tree and global-route stages are
taken from run release-2.0c, whose stages up to detailed routing
had the same inputs and whose ECO round 0 gave the same figures. The layout
picture was made from the ECO stage's database directly.

The table below sets the run beside release 1.1 (run release-1.1b, level
``velvetleaf_lsc_eco1``) and release-2.0a, the tree alone on the derived
outline. Tree cells and insertion come from the flow's clock-tree stage,
the rest from sign-off.

.. table:: Release 2.0 against release 1.1 and run release-2.0a

   ===================================  ================  ================  ================
   Figure                               Release 1.1       Run release-2.0a  Run release-2.0e
   ===================================  ================  ================  ================
   Power on the workload                44.758 mW         32.721 mW         31.594 mW
   Clock network                        18.004 mW         6.045 mW          5.504 mW
   Sequential                           11.793 mW         11.711 mW         11.136 mW
   Combinational                        7.775 mW          7.780 mW          7.769 mW
   Macro                                7.186 mW          7.186 mW          7.186 mW
   Clock-tree cells at the tree stage   1,851 buffers     1,473             1,498
   Clock gates                          130               130               141
   Register insertion, mean, slow       2.720 ns          2.686 ns          2.520 ns
   Register arrival spread, slow        not recorded      0.847 ns          0.830 ns
   Port registers from the mean, slow   not recorded      0.289 ns          0.369 ns
   Clock-pin slew at typical, worst     69 ps             106 ps            103 ps
   Setup, func, slow (WNS)              +0.474 ns         +0.414 ns         +0.352 ns
   Setup TNS                            0                 0                 0
   Hold, func, fast                     +0.098 ns         +0.047 ns         +0.068 ns
   Hold, func, slow                     +0.102 ns         +0.197 ns         +0.278 ns
   Cells without fill                   35,526            34,383            34,264
   Cell area                            692,342 um2       624,801 um2       625,039 um2
   Static IR drop, worst rail           0.16%             0.11%             0.11%
   ===================================  ================  ================  ================

Against run release-2.0a the clock network changed by -0.541 mW and the registers by -0.575 mW, the total by -1.127 mW. The baseline estimated about 0.71 mW at the clock pins of the gating candidates on release 1.1's tree (section 1). The two runs also differ in outline and routing, so the difference is not the gating's alone.

6 Not checked
=============

The gating's share of the saving rests on the difference between two runs
that also differ in outline and routing; no run built the gated RTL on the
derived outline or the ungated RTL on the held one to the end. Release-2.0b,
which built the ungated RTL on the held outline, was stopped during
detailed routing to free its cores. The seven candidates left ungated were
not simulated behind gates. The ECO stage's reroute of an open net was seen
on one net of one database; a net that stays open after the last round
stops the stage. Run release-2.0d (commit da1a000) was stopped at the views
stage once release-2.0c had shown the open net, after its ECO stage had
repeated release-2.0c's first round exactly. The timing models' 10 fF of
extra input capacitance was seen with ``scripts/port_timing.py`` and not
traced to its cause.
