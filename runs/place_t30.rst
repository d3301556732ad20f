.. ======================================================================
.. place_t30.rst
.. First placement at T = 30
.. ======================================================================

==========================================
First placement at T = 30
==========================================

1 Run
=====

The first run of the flow through placement (place-t30) was made at the
planned ``TILES_PER_ROW`` = 30: synthesis, floorplan with the SRAM L, scan
replacement, power grid, routability-driven global placement, scan stitching,
design repair, one pass of setup repair and detailed placement. Timing is at
the slow corner with estimated parasitics and ideal clocks.

2 SRAM read path
================

In the first attempt the SRAM read data registers stayed where the global
placer had put them, and the path from ``B_DOUT`` to the read data
register missed by 0.36 ns. Clock to ``B_DOUT`` is 7.41 to 7.55 ns at the slow
corner, so only about 0.6 ns is left for the wire. ``place_pin_registers.py``
was added after global placement. It moves every register whose D pin is on a
``B_DOUT`` net to the macro edge at that pin, and every register that alone
drives an SRAM input likewise, which also serves the SRAM input hold. The
reports of the failing attempt were overwritten by the next run, so only its
figure is kept. After the move::

   place_pin_registers: 192 read data and 264 input registers moved to the pins of 6 macros
   g_slot[1].u_sram.read_data[0]_reg/D (sg13g2_sdfrbpq_1)    8.375    7.793    0.582 (MET)

3 Result
========

Repair left one endpoint, in the tone curve's R7 step subtraction::

      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.541 |      -11.7 |     -176.9 |    397 | u_tone_curve.knot_step\[3\]\[10\]_reg/D
        443* |       4 |      19 |       25 |      0 |     9 |    +0.0% |   -0.111 |       -0.1 |       -0.1 |    397 | u_tone_curve.knot_step\[3\]\[10\]_reg/D
       final |       4 |      19 |       25 |      0 |     9 |    +0.0% |   -0.111 |       -0.1 |       -0.1 |      1 | u_tone_curve.knot_step\[3\]\[10\]_reg/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

Detailed placement then moved the cells by 3.8 um on average and the worst
path lost another 37 ps. The worst paths run from white balance (R6,
``balanced``) into the step subtraction of R7 (``knot_step``). The
electrical report listed 10 slew misses on the ``write_data_q`` D pins of
slots 4 and 5, at 2.52 to 2.59 ns against the limit of 2.51 ns, and one
capacitance miss on a fanout buffer. The write data leave the raw writer at
the west edge and run about 2.5 mm to the column's upper pairs.

The figures are in the table below.

.. table:: Placement at T = 30

   ===========================================  ===============
   Figure                                       Value
   ===========================================  ===============
   Placed cells                                 38,411
   Logic, buffers, ties                         28,763, 4,619, 5,029
   Flops, clock gates                           5,949, 141
   Utilization (cells and SRAMs over the core)  54.99 %
   Setup WNS, TNS (slow)                        -0.148, -0.327 ns
   Hold WNS (not repaired)                      -0.673 ns
   SRAM read path                               +0.582 ns
   Beat to clock-gate enables                   +3.955 ns
   Worst path from beat                         +0.184 ns
   ===========================================  ===============

4 Follow-up
===========

The tone curve's step subtraction was moved from R7 into R8 in the RTL, to
balance the two stages. The slew misses and the tie cells were taken up at
*T* = 20, in ``place_t20.rst``. Hold is left to the clock-tree stage.
