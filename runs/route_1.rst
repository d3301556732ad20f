.. ======================================================================
.. route_1.rst
.. First pass through clock tree, routing and sign-off
.. ======================================================================

=================================================
Route-1: first clock tree, routing and sign-off
=================================================

1 Run
=====

Route-1 took the placement of ``place-t20-c`` through the new stages of the
flow: clock tree, global route, detailed route, fill, GDS and views, with
``THREADS=8``. ``signoff run`` was then started whole on its GDS. Timing in
the table is from the flow's own reports, and the final figures are from
extraction at each corner, one corner in each session.

2 Clock tree
============

The tree was built with a buffer distance of 150 um. At 200 and 300 um the
roots of gated sub-trees drove 16 to 32 loads, over the fanout limit of 8.
Each SRAM takes its clock from a chain of six ``sg13g2_buf_8`` from a root
buffer at the ``clk`` pin, so that it is clocked early for the read path::

   slow   registers  4983  insertion min 2.482 mean 2.960 max 3.156 ns  spread 0.674 ns
   g_slot[0].u_sram.u_macro/B_CLK    arrival 1.665 ns  ahead of the mean by 1.296 ns
   g_slot[5].u_sram.u_macro/B_CLK    arrival 1.426 ns  ahead of the mean by 1.534 ns

The SRAM clocks arrive 1.10 to 1.53 ns ahead of the register mean, against
the plan's 1 ns. The tree has 1,853 cells.

3 Global and detailed route
===========================

The first global route ended with an overflow of 68. The pin row of slot 4
fell in a row of routing cells that lay wholly inside the macro, where no
horizontal track is free::

   violation type: Horizontal congestion
           srcs: net:tie_lo_682
           comment: capacity:0 usage:1 overflow:1

The routing grid was shifted up by 3.80 um, so that every SRAM pin row has at
least 3.08 um of channel beside it. The second global route ended with no
overflow, at 37.9% usage on Metal2, 30.7% on Metal3, 21.2% on Metal4 and
10.7% on Metal5. Detailed routing took 24.6 minutes and three antenna rounds
(13, 3, 1, then 0 nets) and ended with no violation.

4 Figures
=========

The table below gives the figures of each stage.

.. table:: Route-1 by stage

   =======================  ===========  ============  ===========
   Figure                   Clock tree   Global route  Final
   =======================  ===========  ============  ===========
   Setup WNS, slow (ns)     -0.173       -0.010        -1.125
   Hold WNS, slow (ns)      +0.179       +0.090        -0.137
   Hold WNS, fast (ns)      +0.075       -0.078        -0.193
   SRAM read slack (ns)     –            –             +1.819
   Beat and advance (ns)    –            –             +0.223
   Overflow                 –            0             –
   Router violations        –            –             0
   Cells without fill       37,060       37,189        37,240
   =======================  ===========  ============  ===========

5 Sign-off
==========

``signoff run`` passed lock, design, size, bench, placement, coverage,
antenna, grid, macros, mutants, corners, constrained, exceptions, sdc,
routing and lvs. The lines below are its own::

   ERROR rtl          0 of 1 items passed, 16 s
           error run: yosys exited with 1: .../layout/final.v:127808: ERROR: Failed to detect width for identifier \tie_lo_559!
   FAIL  parasitics   0 of 3 items passed, 92 s
           fail slow_1p08V_125C: 729 of 37063 loaded nets have no or partial parasitics (unrouted or open?): tie_hi_80, tie_lo_715, ...
   FAIL  slack        32 of 39 items passed, 94 s
           fail setup/func/slow_1p08V_125C: -1.1249 ns (at least 0), balanced[35]_reg/Q to u_tone_curve.upper_knot[2][3]_reg/D
           fail hold/func/fast_1p32V_m40C: -0.19291 ns (at least 0), head[17]_reg/Q to u_tone_curve.weighted_step[3][15]_reg/SCD
   FAIL  clocks       8 of 10 items passed, 152 s
           fail slew/func/typ_1p20V_25C: 254.18 ps (at most 150), u_frame_params.g_field[46].value[6]_reg/CLK; 26 of 4983 pins over

Two causes were found. The tie sharing of the placement stage named each tie
cell and its net alike (``tie_lo_559``), which a written Verilog netlist
cannot hold, so rtl, structure, crossings, equiv, gatesim, power and ir did
not run, and the same 729 tie nets lack parasitics. The tie nets now get
their own names (``tie_lo_net_559``), and route-2 rebuilds from placement.
Second, the slew, capacitance and setup misses sit in one crowded region at
about x 250 to 450 um and y 1,220 to 1,410 um, where the knots of the active
bank fan out to the twelve knot selections of the tone curve. The routed
picture (``doc/layout_routed.png``, routing usage shown) has its hot spot
there. That region needs lower placement density or a different split of the
knot selection, which is still open.

6 Not checked
=============

DRC had not finished when these results were written. The LEF and Liberty
views were written but not read through. Every open item stands in
``signoff/pending``.
