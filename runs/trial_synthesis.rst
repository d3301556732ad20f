.. ======================================================================
.. trial_synthesis.rst
.. Trial synthesis at three tile counts
.. ======================================================================

==========================================
Trial synthesis at T = 20, 30 and 40
==========================================

1 Purpose
=========

``TILES_PER_ROW`` (*T*) sets the number of tile sets in ``lsc_tile_accum``
and the depth of the status FIFO, and with them most of the block's flops.
The design plan asks for the allowed value that comes nearest 31,000 placed
cells. The trial synthesized the block at *T* = 20, 30 and 40 (synth-t20, synth-t30
and synth-t40) with the flow's own synthesis and floorplan stages
(``TILES_PER_ROW=20`` and so on, on the make command line), and placed it once
at *T* = 30.

2 Results
=========

The synthesis report (``cells.rpt``) gave the counts below. "Logic" is the
count without ABC's buffers and the two tie cells. The floorplan sized the
core for 52% utilization in each case.

.. table:: Trial synthesis

   =====  ===========  ======  ========  =====  ===========  ==================
   *T*    Synthesized  Logic   Buffers   Flops  Clock gates  Core (um)
   =====  ===========  ======  ========  =====  ===========  ==================
   20     33,149       27,083  6,064     4,989  121          1574.88 x 2521.26
   30     35,025       28,763  6,260     5,949  141          1597.92 x 2555.28
   40     37,225       30,790  6,433     6,912  161          1620.96 x 2593.08
   =====  ===========  ======  ========  =====  ===========  ==================

The placed count at *T* = 30 was 38,411 cells: 28,763 logic, 4,619 repair
buffers and 5,029 tie cells, because the floorplan then inserted one tie cell
for each load (the run is recorded in ``place_t30.rst``). The lines of that
run's floorplan were::

   [INFO RSZ-0026] Removed 6260 buffers.
   [INFO RSZ-0042] Inserted 1352 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 3685 tie sg13g2_tiehi instances.
   floorplan: core 1597.92 x 2555.28 um (4083133 um2), utilization 52.00 %, aspect 1.5991

3 Decision
==========

Every allowed value lies above the planned 31,000 placed cells, since each
logic count alone is near 27,000 to 31,000 and repair and ties come on top.
*T* = 20 is the nearest, so it became the RTL default. The function is neither
padded nor cut, and the planned size is corrected by the figures of the
placement at *T* = 20 (``place_t20.rst``). The SRAM L (2,326.85 um high) fits
the smallest core of the three, with 194 um of core above it at *T* = 20.

4 Not checked
=============

Only *T* = 30 was placed in the trial. The counts of *T* = 24 and 32 were not
synthesized, since they lie between the values that were. The RTL has changed
since the trial (among other edits, the tone curve's step subtraction moved
from R7 into R8), and the logic count at *T* = 20 is now 28,587 cells, as given
in ``place_t20.rst``.
