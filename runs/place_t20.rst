.. ======================================================================
.. place_t20.rst
.. Placement at T = 20, shared ties and setup closure
.. ======================================================================

==================================================
Placement at T = 20, shared ties and setup closure
==================================================

1 Runs
======

Three runs were made through placement at the new RTL default
``TILES_PER_ROW`` = 20, all with ``THREADS=8``. Timing is at the slow corner
with estimated parasitics and ideal clocks. Hold is not repaired before the
clock tree.

.. table:: Runs at T = 20

   ===========  =========================================================
   Run          Flow
   ===========  =========================================================
   place-t20-a  Flow as used at *T* = 30, one tie cell for each load
   place-t20-b  Shared tie cells, repair margins, timing repair on legal
                positions
   place-t20-c  As b, with tie clusters held to 100 um (the flow as it
                stands)
   ===========  =========================================================

2 First run (place-t20-a)
=========================

Repair closed setup on the global placement, and legalization lost it again::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.445 |       -3.4 |     -461.4 |   1056 | knots\[172\]_reg/SCE
       final |       3 |      10 |        1 |      0 |     1 |    +0.0% |    0.024 |        0.0 |        0.0 |      0 | u_report.count\[4\]_reg/D
   wns max -0.042
   tns max -0.064

Timing repair ran before detailed placement, so every path that it left
with a few picoseconds moved with the 3.6 um average displacement of
legalization. The worst path runs from ``sts_tready`` (4.5 ns input delay)
through the status FIFO's pop logic into ``u_report.count``.

The electrical report listed 26 slew misses and one capacitance miss::

   g_slot[4].u_sram.write_data_q[14]_reg/D    2.51    2.73   -0.22 (VIOLATED)
   g_slot[3].u_sram.u_macro/A_BIST_ADDR[1]    0.38    0.46   -0.08 (VIOLATED)
   fanout7563/X                            0.30    0.31   -0.01 (VIOLATED)

Two causes were found. The write data leave the raw writer at the west edge
and run about 2.5 mm to the write registers at the pins of slots 3 to 5.
Design repair had no margin on the 2.51 ns limit and ran before
legalization, which then moved the cells on these nets. The SRAM inputs have a limit of 0.38 ns, and
the tie cell of ``A_BIST_ADDR[1]`` of slot 3 stood at (254, 1018) um, about
1,000 um from its pin at (1269, 1022) um: with one tie for each load, the
global placer places every tie as a cell of its own. The 4,463 tie cells held
32,400 um2, 6.6% of the standard-cell area, and the floorplan had sized the
core on them.

3 Fixes (place-t20-b)
=====================

The fixes below went into the second run together.

.. table:: Fixes

   ==============================  ==========================================================
   Cause                           Fix
   ==============================  ==========================================================
   One tie cell for each load      The floorplan keeps the two tie cells of synthesis, so
                                   the core is sized without them. Global placement still
                                   places one tie for each load, and ``share_ties.py``
                                   then finds every tie net, splits the loads into
                                   clusters of at most 8 by halving the longer side, and
                                   places one tie at each cluster's centre (at the macro
                                   edge for SRAM pins).
   Slew just under the limit       ``repair_design -slew_margin 20 -cap_margin 20``
   Repair before legalization      Detailed placement first, then ``repair_timing``, then
                                   a second detailed placement that moves only what
                                   repair changed (7.9 um at most)
   ==============================  ==========================================================

The core went from 1579.68 x 2528.82 um to 1567.68 x 2509.92 um, still at
52% and with 183 um of core above the SRAM L. Setup closed at +0.072 ns and
the write data met the slew limit. Two pins were left::

   share_ties: sg13g2_tiehi  3119 loads on  390 ties, largest cluster half-perimeter 1361.2 um
   g_slot[3].u_sram.u_macro/A_BM[31]       0.38    0.61   -0.23 (VIOLATED)

Halving by count alone put a few loads that lie far apart into one cluster.

4 Cluster span (place-t20-c)
============================

A cluster whose half-perimeter exceeds ``TIE_MAX_SPAN`` (100 um) is halved
again. This costs 158 ties over the least possible count::

   share_ties: sg13g2_tiehi  3119 loads on  544 ties, largest cluster half-perimeter 99.6 um
   share_ties: sg13g2_tielo  1344 loads on  172 ties, largest cluster half-perimeter 40.1 um
   share_ties: 4463 tie cells replaced by 716, at most 8 loads each

The electrical report is empty: no slew, capacitance or fanout miss, so
every net but the ideal clock nets, which the tree stage buffers, has a
fanout of 8 at most. Repair and the final legalization gave::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.709 |       -5.4 |     -132.4 |    301 | u_report.count\[4\]_reg/D
       final |       3 |      17 |        1 |      0 |     3 |    +0.0% |    0.090 |        0.0 |        0.0 |      0 | u_report.count\[4\]_reg/D
   corner   check         WNS          TNS
   slow     setup       0.072        0.000
   slow     hold       -0.673     -147.782

5 Paths and congestion
======================

The worst paths start at ``sts_tready``. Its 4.5 ns input delay leaves 4.2 ns
for the pop logic of the status FIFO, which reaches the output registers at
the north pins and ``u_report.count``. On the worst path the last gate
(``sg13g2_o21ai_1`` at y = 1969 um) drives a 520 um wire to
``sts_tdata[7]_reg`` at y = 2491 um, which takes 1.2 ns. The slack is
+0.072 ns. Because ``sts_tready`` enters the pop logic without a register,
this is the block's tightest path, and only an RTL change (a registered
ready with a skid buffer) would give it real margin.

The write paths from the raw writer to the write registers at the far pins
have +3.41 ns after repair's wire buffers, so no second register stage is
needed there. The SRAM read path has +0.581 ns with ideal clocks.

Global placement's own estimate reported about 21% of its tiles in overflow
in every run. A global route of place-t20-c in a separate session, with layer
adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, ended with no
overflow and 20.45% usage (Metal2 35.87%, Metal3 28.61%), so placement density
was left at 0.60.

The picture of the placed block shows the SRAM L on the south and east edges,
the logic in the west and the pins on the west and north edges, as planned.
The logic fills the western region from about 850 um up to the north edge,
and the region above the south row stays almost empty. The raw tap registers
stand at the raw pins, but the rest of the raw side (``u_linebuf_wr``,
``u_packet_rx``) is placed in the middle of the region, at a median height of
about 1,600 um, next to the frame parameters and the column that it writes,
and not low beside the raw pins as the plan arranges. The raw inputs keep
+3.28 ns of slack, so no fence was added.

6 Figures
=========

The figures of the three runs are listed below.

.. table:: Placement at T = 20

   ===========================================  ===========  ===========  ===========
   Figure                                       place-t20-a  place-t20-b  place-t20-c
   ===========================================  ===========  ===========  ===========
   Placed cells                                 37,082       33,252       33,410
   Logic (without buffers and ties)             28,587       28,587       28,587
   Buffers                                      4,032        4,107        4,107
   Ties                                         4,463        558          716
   Flops, clock gates                           4,983, 121   4,983, 121   4,983, 121
   Core (um)                                    1579.68 x    1567.68 x    1567.68 x
                                                2528.82      2509.92      2509.92
   Utilization (cells and SRAMs over the core)  54.55 %      54.73 %      54.76 %
   Setup WNS (slow)                             -0.042 ns    +0.072 ns    +0.072 ns
   Setup TNS (slow)                             -0.064 ns    0            0
   Hold WNS (slow, not repaired)                -0.673 ns    -0.673 ns    -0.673 ns
   SRAM read path                               +0.581 ns    +0.581 ns    +0.581 ns
   Beat to clock-gate enables                   +4.341 ns    +4.497 ns    +4.497 ns
   Worst path from beat                         +2.955 ns    +2.840 ns    +2.840 ns
   Worst path through the advance nets          +2.137 ns    +2.399 ns    +2.399 ns
   Slew, capacitance misses                     26, 1        2, 0         0, 0
   ===========================================  ===========  ===========  ===========

The placed count is 33,410 cells against the planned 31,000, so the size is
8% over the plan at the smallest allowed tile count.

7 Run time
==========

From an empty build folder, ``make -C flow place THREADS=8`` of place-t20-c
took 129 s. The stages took the times below, measured one make target at a
time.

.. table:: Stage times

   ==========  =========  ======================================================
   Stage       Time (s)   Main step
   ==========  =========  ======================================================
   synth       22.1       Yosys and ABC
   floorplan   4.5        Outline, SRAM L, pins
   scan        1.3        Scan flop swap
   pdn         2.3        Power grid
   place       98.5       Global placement 33 s, register moves, stitching and
                          ties 3 s, repair, legalization and reports 62 s
   ==========  =========  ======================================================

8 Not checked
=============

Clocks are ideal, so the SRAM read slack does not yet include the early SRAM
clock, and hold at the SRAM inputs (-0.673 ns at the slow corner) waits for
the clock tree. Parasitics are estimated from placement. The global route in
section 5 was a trial outside the flow, and detailed routing was not run. The
SRAM figures rest on the kit's slow and fast Liberty views of the macro. The
first legalization moved one cell by 381.5 um. It is a cell that design
repair inserted, and it was not traced further, since timing repair runs
after that legalization.
