.. ======================================================================
.. integration.rst
.. Notes for the chip integrator
.. ======================================================================

==================================
Velvetleaf-LSC integration notes
==================================

1 Block
=======

Velvetleaf-LSC is a hard block with one clock and one reset. It observes the
raw tap and the main-output tap of the image pipe and drives a status stream
and a level fault to the safety manager. The chip has one copy. Ports, stream
rules and record formats are given in the interface specification.

2 Hand-off views
================

The views below are built by ``make views`` from the routed database. They are
not committed, because they are rebuilt from the repository.

.. table:: Hand-off views

   ===========================  ==================================================
   View                         Contents
   ===========================  ==================================================
   ``velvetleaf_lsc.gds``       Routed layout, fill cells included
   ``velvetleaf_lsc.lef``       Abstract with pins on Metal2 to Metal5 and supply
                                pins on TopMetal1
   ``velvetleaf_lsc.v``         Gate netlist with scan chains
   ``velvetleaf_lsc_*.lib``     Timing views, one per corner, each written alone
   ``velvetleaf_lsc_*.spef``    Extracted parasitics at each corner
   ``func.sdc``, ``shift.sdc``  Constraints of both modes
   ===========================  ==================================================

3 Placement and pins
====================

The block is a rectangle 1.6 times as high as it is wide. Its west edge must
face the main pipe, whose output pin order the tap pins follow from south to
north (interface specification, section 2). The status stream, fault, clock,
reset and scan pins are on the north edge and should face the safety manager
and the chip's clock and test logic. Signals use Metal1 to Metal5 inside the
block. TopMetal2 is free for the chip.

4 Timing
========

The tap inputs carry an input delay of 3.6 ns from the adjacent main pipe,
and the status stream and fault 4.5 ns each way to the safety manager, both
counted from the mean clock arrival at the block's port registers. The chip
must keep its own wires within those budgets. ``rst_n`` is asynchronous and
is synchronized inside the block.

The block's clock tree has a mean insertion delay of about 3.06 ns at the
slow corner and 1.60 ns at the fast corner (run release-1, clock-tree
stage), which the timing views carry. The chip's clock must be balanced to the block's ``clk`` pin
with that latency in mind.

In functional mode each ``scan_out`` pin follows the last flop of its chain.
That flop has a reset, so the pin is low after reset, and it then toggles
with the flop's function. The chip should not use these pins outside test.

5 Power and fill
================

The block's supply pins are vertical TopMetal1 stripes. The static IR drop of
the block is computed with feed points where the chip's horizontal TopMetal2
straps cross those stripes, assuming one strap of each rail every 150 um over
the block. The block's share of the chip's IR-drop budget is 3% on each rail,
and the chip-level drop adds to it.

The block holds filler cells but no metal or active fill, and the kit's
density rules were not run on it. They must be met with the chip's fill.

6 Items for the main pipe's owner
=================================

The block assumes the rules below of the main pipe. They must be confirmed
before tape-out.

* Demosaic replicates border pixels exactly as the design plan, section 3.1,
  states. On a Bayer mosaic this averages a neighbour of another colour into
  the border pixels. A main pipe that keeps the colour phase at its borders
  would differ along every frame edge, and the block would count the
  differences.
* The raw tap leads the main-output tap within rules 1 to 3 of the interface
  specification, section 4, and a complete configuration packet is sent in
  every vertical blanking.
