.. ======================================================================
.. plan.rst
.. Velvetleaf-LSC design plan and specification
.. ======================================================================

==================================
Velvetleaf-LSC design plan
==================================

1 Design
========

Velvetleaf-LSC is the lockstep checker of the front-camera image pipe. It
watches the raw tap at the input of the main pipe and the main-output tap at
its end, recomputes demosaic, white balance and tone for every pixel in a
reduced-precision shadow pipe, and compares the result with the main pipe's
output. It handles two pixels per cycle, so a 1920-pixel line takes 960
cycles. Differences over tolerance are counted in 64 x 64 tiles and reported
on a 32-bit status stream to the safety manager, and a level fault output
flags gross differences, a full leaky bucket and protocol errors.

The block is one flat level, ``velvetleaf_lsc``, hardened on IHP SG13G2 at
111.375 MHz (8.978 ns). It has one clock, ``clk``, one asynchronous reset,
``rst_n``, and six ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` two-port SRAMs as line
buffers. The ports, stream rules, packet and record formats and fault causes
are given in the interface specification. This document gives the function
bit-exactly, the micro-architecture, the clocking and the floorplan.

2 Targets
=========

The targets of the specification are listed below.

.. table:: Targets

   ======================================  ==========================================
   Target                                  Value
   ======================================  ==========================================
   Clock                                   111.375 MHz, 8.978 ns
   Setup corner                            slow, 1.08 V, 125 C, 5% OCV
   Hold corners                            slow and fast
   Uncertainty                             270 ps setup, 50 ps hold
   Scan shift                              25 MHz, 40 ns
   Tap input delay                         3.6 ns
   Status and fault output delay           4.5 ns (``sts_tready`` input 4.5 ns)
   Outline                                 Rectangle, height 1.6 x width, long edge
                                           west, 52% starting utilization
   Signal layers                           Metal1 to Metal5
   Power grid                              Metal5 and TopMetal1 (TopMetal2 free)
   Static IR drop                          3% of the supply on each rail
   Gross fault latency                     At most 12 cycles from the main beat
   Size                                    About 31,000 cells, six SRAMs
   ======================================  ==========================================

3 Function
==========

The shadow pipe computes, for each main beat of line *y* and word *w*, the
two pixels *x* = 2\ *w* and 2\ *w* + 1 in three steps. All arithmetic is on
unsigned integers, and ``>>`` is a right shift that truncates.

3.1 Demosaic
------------

*P*\ (*x*, *y*) is the 12-bit raw value. Neighbours are read at clamped
coordinates, so a border pixel is replicated: *x* = −1 reads *x* = 0, *x* = *W*
reads *x* = *W* − 1, and lines alike. The colour of a site follows the RGGB
mosaic. With N, S, W and E the four direct neighbours and NW, NE, SW and SE
the four diagonal ones:

.. table:: Bilinear demosaic

   ==========================  ===========  ===================================  ===================================
   Site                        Own channel  Cross channel                        Third channel
   ==========================  ===========  ===================================  ===================================
   R (*x*, *y* even)           R = *P*      G = (N + S + W + E) >> 2             B = (NW + NE + SW + SE) >> 2
   B (*x*, *y* odd)            B = *P*      G = (N + S + W + E) >> 2             R = (NW + NE + SW + SE) >> 2
   G, *y* even, *x* odd        G = *P*      R = (W + E) >> 1                     B = (N + S) >> 1
   G, *y* odd, *x* even        G = *P*      B = (W + E) >> 1                     R = (N + S) >> 1
   ==========================  ===========  ===================================  ===================================

The results are 12 bits.

3.2 White balance
-----------------

Each channel *c* is multiplied by its unsigned 2.8 gain *g*\ :sub:`c`
(10 bits), rounded half up and saturated to 12 bits:

   *c*\ ' = min(4095, (*c* · *g*\ :sub:`c` + 128) >> 8)

3.3 Tone curve
--------------

One curve of 33 knots *K*\ [0..32] (10 bits each) serves all channels. The
input is split into a segment and a fraction of 7 bits, and the value is
interpolated with truncation:

   *i* = *c*\ ' >> 7,   *f* = *c*\ ' mod 128

   *t* = (*K*\ [*i*] · (128 − *f*) + *K*\ [*i* + 1] · *f*) >> 7

The result is 10 bits. *K*\ [32] is reached only as the upper end of the last
segment.

The two knots of a segment are always one even and one odd knot. Each channel
therefore selects one of the 17 even knots and one of the 16 odd knots, and
swaps the pair on an odd segment, so that every knot register drives six
selections rather than twelve.

3.4 Compare, tiles and bucket
-----------------------------

The shadow value *t* of each channel of each pixel is compared with the main
value. The tests, tile counts, leaky bucket and records are given in the
interface specification, sections 6 and 7.

4 Micro-architecture
====================

4.1 Units
---------

The units below are one module each, under ``rtl/``.

.. table:: Units

   ======================  ===========================================================
   Module                  Function
   ======================  ===========================================================
   ``velvetleaf_lsc``      Top level, parameter ``TILES_PER_ROW``
   ``lsc_tap_in``          Tap input registers, transfer qualification, ``beat``
   ``lsc_packet_rx``       Configuration packets, write bank strobes, packet faults
   ``lsc_frame_params``    Write bank and active bank
   ``lsc_linebuf_wr``      Raw framing, line sequence and slot, write port, overrun
   ``lsc_linebuf_rd``      Prefetch control, issue, read ports, stage enables, tags
   ``lsc_sram_2p``         Wrapper of one SRAM, tie-offs, read data register
   ``lsc_window``          Slot select, line-start words, 3 x 4 window, borders
   ``lsc_demosaic``        Bilinear interpolation of two pixels
   ``lsc_white_balance``   Six 12 x 10 multiplies, round half up, saturate
   ``lsc_tone_curve``      Knot selection and interpolation of six channels
   ``lsc_compare``         Main framing, differences, tolerance and gross tests
   ``lsc_tile_accum``      Working set, *T* tile sets, tile records
   ``lsc_fault_ctrl``      Leaky bucket, fault causes, ``fault``
   ``lsc_report``          Frame records, status FIFO, stream output
   ``lsc_clock_gate``      Wrapper of ``sg13g2_slgcp_1``
   ``lsc_reset_sync``      Two-stage reset synchronizer with test bypass
   ======================  ===========================================================

4.2 Prefetch pipe
-----------------

The shadow pipe is a prefetch pipe. It holds the results for the next main
beats, so that the result for a beat is already at the head of the pipe when
the beat arrives. It has ten register stages. Each stage holds one *position*
(a line and word of the frame being checked) or is empty.

.. table:: Prefetch pipe stages

   =====  ==========================  ====================================================
   Stage  Unit                        Registers
   =====  ==========================  ====================================================
   R0     ``lsc_linebuf_rd``          Issue: position, read address, slot select
   R1     ``lsc_sram_2p``             SRAM read data (inside the macro), side information
   R2     ``lsc_sram_2p``             Read data registers at the macro pins
   R3     ``lsc_window``              3 x 4 window of 12-bit pixels
   R4     ``lsc_demosaic``            Two RGB pixels, 12 bits
   R5     ``lsc_white_balance``       Products
   R6     ``lsc_white_balance``       Balanced, saturated channels
   R7     ``lsc_tone_curve``          Selected knots and fractions
   R8     ``lsc_tone_curve``          Weighted knots
   R9     ``lsc_tone_curve``          Head: two 10-bit RGB results
   =====  ==========================  ====================================================

Stage *i* loads from stage *i* − 1 when its enable ``advance[i]`` is high:

   ``advance[i]`` = ``beat`` OR (some stage from *i* to R9 is empty)

``beat`` is the registered main transfer of an armed main frame. When the
pipe is full, a stall (``beat`` low) therefore freezes every stage, every SRAM
read port and the accumulators in the cycle after the valid is registered.
When a stage is empty, the stages upstream of it move on without a beat, so
that an empty position is squeezed out as soon as the issue stage can supply
a new one. These are the only moves without a beat. An empty head at a
``beat`` is the underrun fault. A position whose raw words are not written
yet is never issued, so a main pipe whose latency is short of a line plus the
horizontal blanking leaves the prefetch pipe partly empty at each line end,
and it refills as the raw words of the next line arrive.

The issue stage issues the positions of a frame in raster order, at most one
a cycle. A position of line *y* and word *w* is issued when the raw words of
line min(*y* + 1, *H* − 1), word min(*w* + 1, *W*\ :sub:`d` − 1) have been
written in an earlier cycle. It reads word min(*w* + 1, *W*\ :sub:`d` − 1) of
lines max(*y* − 1, 0), *y* and min(*y* + 1, *H* − 1), so only the macros of
those slots are enabled (``B_MEN`` = ``B_REN`` = ``advance[1]`` AND the slot's
registered select AND a valid issue). The window keeps the two words read
before, and takes word 0 of each line from line-start registers that the
raw writer loads with word 0 of every line. So each position needs exactly
one read, and lines follow each other with no extra cycle.

Rule 1 of the interface specification follows from the stage count. A raw
transfer in cycle *t* is registered at the pins at the end of *t*, loads the
write register at the macro at the end of *t* + 1 (the written-word pointer
moves at the same edge), and is written at the end of *t* + 2. The position
that needs it is issued into R0 at the end of *t* + 2, read at the end of
*t* + 3 and reaches R9 at the end of *t* + 11. A main transfer in cycle
*t*\ :sub:`m` is compared in cycle *t*\ :sub:`m` + 1, so *t*\ :sub:`m` ≥ *t* + 11.

4.3 Line buffers
----------------

Each SRAM holds one raw line as a *slot*. A word holds the pixels 2\ *w* and
2\ *w* + 1 in [23:0] and a tag in [31:24]: the raw frame parity in [31] and
the low seven bits of the line number in [30:24]. Port A writes on armed raw
beats. Port B reads for the prefetch pipe.

The six slots form a ring. A raw line sequence number, counted over all armed
lines without reset at frame boundaries, selects the slot (sequence modulo 6),
so a new frame never overwrites the last lines of the previous one. The tag
of every word read is checked against the expected frame parity and line
number in stage R2, and the line-start words likewise.

The raw writer raises the overrun fault, and does not write, when an armed raw
beat of line sequence *s* finds that the oldest position not yet read lies on
line sequence *s* − 5 or earlier (it would overwrite line *s* − 6, which that
position still needs as its line above, or below at the top border). When the
shadow pipe has read every position of its frame, the oldest position not yet
read is line 0 of the next raw frame. A position is read only after the cycle
in which its words were written, so within the stream timing rules
(interface specification, section 4) port A and port B of one macro never
meet on one address in the same cycle, which matters because the macro has
no conflict handling. An assertion in ``lsc_sram_2p`` states it. After an
overrun they can meet, and the assertion then fails.

4.4 Frame start and priming
---------------------------

At a raw frame start the raw writer takes the frame's width and height from the
write bank and records the line sequence of line 0. The shadow pipe copies the
write bank into the active bank as stated in the interface specification,
section 6.3, and then issues the positions of the new frame. The pipe is empty
at that point, so every stage moves until the first position reaches the
head. After a last main transfer in cycle *t*, the frame-done flag is
registered at the end of *t* + 1 and the copy takes place at the end of
*t* + 2. Line 0, word 0 enters R0 at the end of *t* + 3 and R9 at the end of
*t* + 12, so the first main transfer of the next frame may take place in
cycle *t* + 12, which is rule 2. The frame parameters of the active bank broadcast to both pixel
lanes and to the compare stage. They change only at the copy, when the pipe is
empty, and are timed as single-cycle paths without exceptions.

4.5 Compare and accumulate
--------------------------

A main transfer in cycle *t* is registered at the end of *t*. In cycle *t* + 1,
with ``beat`` high, ``lsc_compare`` forms the twelve differences against the
head and registers them with the tolerance and gross flags. In cycle *t* + 2
``lsc_tile_accum`` updates the working set of the current tile, and
``lsc_fault_ctrl`` updates the bucket and the fault causes. ``fault`` is a
register set at the end of *t* + 2, so a gross fault is seen at the pin in
cycle *t* + 3.

The working set holds the counts and maximum of the current tile. At the last
beat of a tile column it is written back to that tile's set, or, on the last
line of a tile row, offered as a record and the set cleared. The next tile's
set is loaded into the working set from a register that is refreshed every
cycle from the *T* sets, so the update never reads *T* ways in one cycle.

4.6 Status path
---------------

``lsc_report`` receives tile records from ``lsc_tile_accum`` and makes the
frame record at each frame end. Records enter a FIFO of 2\ *T* + 2 words one
word per cycle. ``sts_tdata``, ``sts_tvalid`` and ``sts_tlast`` are driven
from registers. ``sts_tready`` arrives 4.5 ns into the cycle, so the output
stage picks its next word from its own state, and ``sts_tready`` only enables
the word registers and selects among next counts formed ahead of it.

4.7 Size
--------

``TILES_PER_ROW`` is one of 20, 24, 30, 32 or 40, the values that divide the
1920-pixel line into tiles of even width, and is set to the one that comes
nearest the planned 31,000 placed cells. Tile width and height stay frame
parameters, so that the testbench runs reduced frames. The first trial
synthesis and placement gave the counts below (runs ``synth-t20`` to
``synth-t40`` and ``place-t30``, ``place-t20-c`` in runs/).

.. table:: First trial counts

   ====================================  ==========  ==========  ==========
   Figure                                T = 20      T = 30      T = 40
   ====================================  ==========  ==========  ==========
   Synthesized logic cells (no buffers)  27,083      28,763      30,790
   Flops                                 4,989       5,949       6,912
   Placed cells, before the clock tree   33,410      38,411 (1)  –
   ====================================  ==========  ==========  ==========

(1) With one tie cell for each load. Shared tie cells save about 4,300 cells.

Each tile column costs about 185 logic cells and 96 flops, in its tile set
and its FIFO entry. The even and odd knot selection of the tone curve
(section 3.3) then removed about 2,500 logic cells and 5,000 buffers that
synthesis had added to the knot fan-out, and the placed count at T = 20 fell
below the plan. The counts of the current RTL are given below (runs
``place-t20-r3`` and ``place-t24`` in runs/).

.. table:: Counts of the current RTL

   ====================================  ==========  ==========
   Figure                                T = 20      T = 24
   ====================================  ==========  ==========
   Synthesized logic cells (no buffers)  25,950      26,886
   Flops                                 4,983       5,367
   Placed cells, before the clock tree   30,114      31,341
   ====================================  ==========  ==========

``TILES_PER_ROW`` = 24 is the nearest, 341 cells over the plan against 886
under it at 20, so it is the RTL default. The overhead row of the
architecture estimate (7,000 cells for the tree, scan, reset, ties and
repair) holds at about 4,500 cells before the clock tree. The function is
neither padded nor cut.

5 Clocks, resets and modes
==========================

``clk`` clocks every register and both ports of every SRAM. Every register
that must freeze on a stall sits behind a gate from ``lsc_clock_gate``
(``sg13g2_slgcp_1``, test enable on ``scan_en``). The SRAM clocks are not
gated. The reset asserts asynchronously and is released by ``lsc_reset_sync``.
The modes are ``func`` (8.978 ns, ``scan_en`` and ``test_mode`` low) and
``shift`` (40 ns, both high).

5.1 Clock tree
--------------

The clock tree is built by the flow's own script from the placed registers,
clock gates and SRAMs, which it finds by query. It is sized for power: in
release 1.1 the tree took 18.0 of 44.8 mW on the workload, most of it in
``sg13g2_buf_16`` cells that the tree builder chose at every level. Every
clock net has at most eight loads, the kit's fanout limit, and every buffer
is placed at the centre of what it drives and then legalized. The levels
are given below, from the registers up.

.. table:: Clock tree levels

   ==============  ====================  ===================================================
   Level           Cell                  Drives
   ==============  ====================  ===================================================
   Leaf            ``sg13g2_buf_4``      Up to 8 register clock pins within a half-perimeter
                                         of 250 um. ``sg13g2_buf_8`` where the slowest edge
                                         at slow exceeds 0.16 ns
   Middle          ``sg13g2_buf_8``      Up to 8 leaves
   Gate buffer     ``sg13g2_buf_8``      Up to 8 middle buffers of one gate, beside the gate
   Gate            ``sg13g2_slgcp_1``    Its gate buffers. Moved to the centre of its middle
                                         buffers
   Local levels    ``sg13g2_buf_8``      Two levels of up to 8, from each H-tree tap to the
                                         gates of its box
   H-tree          ``sg13g2_buf_8``      Two halves of its box, to depth 3 (taps serve boxes
                                         of at most 600 um)
   Root            ``sg13g2_buf_16``     The H-tree, from beside the ``clk`` pin
   ==============  ====================  ===================================================

The registers on ``clk`` itself (351 in release 1.1's netlist) get the same
levels, with an ``sg13g2_buf_4`` in the place of the gate and an
``sg13g2_buf_8`` in the place of the gate buffer, so that every register
is the same number of stages from the root. Every clock wire longer than
440 um gets repeaters (``sg13g2_buf_8``).

The distances follow from the clock wire's resistance and capacitance in
the flow's settings (2.49 ohm/um, 0.145 fF/um), each buffer's drive from
the Liberty tables and a slew target of 110 ps at the typical corner, 27%
under the specification's 150 ps. An ``sg13g2_buf_8`` keeps that target
over 440 um of wire to the next ``sg13g2_buf_8`` (123 ps at slow), and a
leaf of eight registers over 250 um of wire reaches 95 ps at typical and
130 ps at slow with ``sg13g2_buf_4``, against 142 ps and 209 ps with
``sg13g2_buf_2`` (``scripts/clock_buffers.py``). The clock-tree stage fails
if any register clock pin is slower than 120 ps at typical, and the slow
corner's clock slews, which the timing uses, are reported beside it.

The SRAM clocks leave the tree at its root. One trunk of ``sg13g2_buf_16``,
a buffer at most every 600 um, runs from beside the ``clk`` pin east to the
west side of the macro column and down it, and a buffer in front of each
macro's clock pins is fed from the nearest trunk buffer. The macros are so
clocked ahead of the registers that write and read them by more than their
input hold at slow (1.03 to 1.20 ns on the data inputs and up to 1.38 ns on
the address at 0.6 ns input slew, in the kit's slow Liberty), which also
gives the read path its time after access. The register tree's
insertion is set by that: it is balanced to itself and not shortened below
the SRAM clocks' arrival plus that hold.

5.2 Register gating
-------------------

Release 1.1's baseline found 149 registers that held or rarely toggled while
their clock ran on the workload and whose RTL gave them a load enable true in
at most 2% of the cycles, about 0.71 mW at their clock pins (record "Release
1.1: where the clock power goes", section 10). Release 2.0 moves 142 of them,
with ``count[0]`` of ``lsc_report`` and ``column[0]`` of ``lsc_tile_accum``
that share their enables, behind eleven new gates from ``lsc_clock_gate``
(test enable on ``scan_en``). Each gate takes the register's own load
enable, which the register's ``if`` no longer repeats, so the enable stays
the function's and the bench covers it. Two more groups join gates that the
RTL had: the frame's sequence and slot take the frame start's geometry gate,
and the status FIFO's read pointer takes the second word's gate, both on the
same enable.

.. table:: Gates of release 2.0

   ==================  ===================  =================================  ========================================
   Unit                Gate                 Enable                             Registers
   ==================  ===================  =================================  ========================================
   ``lsc_tap_in``      ``u_line_gate``      main beat at a line's last word    ``beat_line`` (11)
   ``lsc_packet_rx``   ``u_count_gate``     bank write                         ``count`` (6)
   ``lsc_linebuf_wr``  ``u_line_gate``      restart or line end                ``raw_line``, ``open``, ``raw_armed``,
                                                                               ``raw_parity`` (14)
   ``lsc_linebuf_wr``  ``u_sequence_gate``  line end                           ``raw_sequence``, ``raw_slot`` (10)
   ``lsc_linebuf_wr``  ``u_geometry_gate``  frame start (gate of release 1.0)  ``frame_sequence``, ``frame_slot`` (10)
   ``lsc_linebuf_rd``  ``u_line_gate``      copy, or the issue of a line's     ``active``, ``shadow_parity``,
                                            last word                          ``issue_line``, ``issue_sequence``,
                                                                               ``issue_slot``, ``issue_top``,
                                                                               ``issue_bottom``, ``need_sequence`` (29)
   ``lsc_tile_accum``  ``u_column_gate``    compared beat at a tile end        ``column`` (6)
   ``lsc_tile_accum``  ``u_row_gate``       compared beat at a line end        ``row_line``, ``row`` (19)
   ``lsc_fault_ctrl``  ``u_bucket_gate``    line end or error beat             ``bucket_level`` (16)
   ``lsc_report``      ``u_frame_gate``     frame record made                  ``frame_number`` (8)
   ``lsc_report``      ``u_count_gate``     a load without a push or a push    ``count`` (5)
                                            without a load
   ``lsc_report``      ``u_push_gate``      push                               ``write_pointer`` (5)
   ``lsc_report``      ``u_second_gate``    load (gate of release 1.0)         ``read_pointer`` (5)
   ==================  ===================  =================================  ========================================

Seven candidates stay on their clocks: ``main_armed`` of ``lsc_tap_in``,
``open`` and ``synced`` of ``lsc_packet_rx``, ``write_complete``,
``write_locked`` and ``main_done`` of ``lsc_frame_params`` and ``lost`` of
``lsc_report``. Each is a single flop with an enable of its own, whose
clock pin draws about 3 uW on the workload, about what a gate of its own
draws with its leaf (0.002 mW for the gate alone).

6 Floorplan
===========

The core is a rectangle 1.6 times as high as it is wide, with the long edge on
the west. Its area is set by 52% starting utilization, counted as the
synthesized standard-cell area plus the SRAM area over the core area. At
``TILES_PER_ROW`` = 24 the floorplan stage gives the outline below (run
``route-3``). This outline is fixed from the RTL freeze on (section 7).

.. table:: Outline at T = 24

   ===============================  ==========================
   Figure                           Value
   ===============================  ==========================
   Die                              1587.84 x 2532.60 um
   Die area                         4,021,364 um2
   Core                             1567.68 x 2509.92 um
   Core area                        3,934,751 um2
   Synthesized cell area            459,183 um2
   SRAM area, six macros            1,585,004 um2
   Utilization at floorplan         51.95%
   Core aspect (height / width)     1.601
   ===============================  ==========================

The SRAMs are 685.49 um wide and 385.37 um high, with every pin on one long
edge, and form an L along the south and east edges. Two macros stand side by
side on the south edge, flush with the east edge and mirrored so that their
pins face north into an 80 um channel. Four stand above that channel in a
column flush with the east edge, as two pairs whose pin rows face one 160 um
channel each, opening westward to the logic. The pairs stand back to back,
3.78 um (one row) apart, because the SRAM layout has Metal2 and NWell shapes
0.03 um inside its edge and abutted macros break the Metal2 and NWell
spacing rules. The L is 385.37 + 80 + 2 x (2 x 385.37 + 160) + 3.78 =
2,330.63 um high and 1,370.98 um wide. It leaves 179 um of core above the
column and a 197 um strip west of the south row.

The read data registers, the write registers and the tie cells of the SRAM
inputs are placed at the macro pins in the channels, which carry soft
blockages to keep other logic out. The logic occupies the western 882 um
above the south row and the strip west of it. Raw tap pins are placed on the
west edge above the south row, main tap pins in the north half, and the
remaining pins on the north edge.

Signals route on Metal1 to Metal5. The power grid uses Metal1 rails, Metal5
stripes and TopMetal1 stripes. Metal5 stripes cross the SRAMs' Metal4 supply
pins. TopMetal1 carries the block's supply pins, and TopMetal2 stays with the
chip.

7 RTL freeze
============

The RTL is frozen at the commit that declares it in the README, with
``TILES_PER_ROW`` = 24 and the outline of section 6 as a fixed target. A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

8 Derivative with single-port line buffers
==========================================

Release 3.0 adds a second level, ``velvetleaf_lsc_1p``, whose line buffers
are six ``RM_IHPSG13_1P_512x64_c2_bm_bist`` single-port SRAMs in the place of
the six two-port macros. Its function, ports, pin sides, clock, modes and
limits are those of ``velvetleaf_lsc``, and the interface specification
applies to it unchanged. For any inputs that keep the stream timing rules of
the interface specification, it is cycle-for-cycle equal to
``velvetleaf_lsc`` at every output port. Its top module is also named
``velvetleaf_lsc``. It reuses every unit of the base but ``lsc_sram_2p``,
including ``lsc_linebuf_wr`` and ``lsc_linebuf_rd`` as they are, so the
underrun and overrun tests, priming, the lead bounds and the tag checks stay
per beat. The derivative's files are named by its own design file,
``designs/velvetleaf_lsc_1p.json``. Beyond the targets of section 2, which
hold for both levels, the derivative's own targets are a die of at most
2,850,000 um2, 29% below release 2.0's 4,021,364 um2, and at most 31.6 mW on
the workload, release 2.0's 31.594 mW.

8.1 Memory
----------

The single-port macro has every pin on one long edge. The figures below come
from the kit's Liberty, with the two-port macro's beside them.

.. table:: Line-buffer macros

   ====================================  ======================  ======================
   Figure                                ``1P_512x64``           ``2P_1024x32``
   ====================================  ======================  ======================
   Size                                  784.48 x 191.34 um      685.49 x 385.37 um
   Area                                  150,102 um2             264,168 um2
   Words x bits                          512 x 64, one port      1024 x 32, two ports
   Clock to data out, slow               6.42 to 6.56 ns         7.41 to 7.55 ns
   Input hold, slow, 0.6 ns input slew   1.05 ns on ``A_DIN``    1.03 to 1.20 ns on
                                         and ``A_BM``, 0.85 ns   ``A_DIN``, 1.38 ns on
                                         on the address          the address
   Read energy, typical                  68.9 pJ (64 bits)       48.3 pJ (32 bits)
   Write energy, typical                 80.0 pJ (64 bits)       58.9 pJ (32 bits)
   ====================================  ======================  ======================

A beat costs about 30% less energy, since one write stores two beats and the
window's three reads for each beat become three reads for every two beats.

8.2 Words
---------

A word holds two beats of one line: the even beat 2\ *p* in [31:0] and the
odd beat 2\ *p* + 1 in [63:32], where *p* is the word address. Each beat keeps
the base's 32-bit form, two 12-bit pixels in its low 24 bits and its own tag
(frame parity and the low seven bits of the line number) above them, so the
tag check stays per beat. 512 words hold 1,024 beats, and a 1920-pixel line
needs 960.

8.3 Reads
---------

Each slot has a 64-bit read register at the macro pins, which holds one word
and its address. The prefetch pipe asks for the same beat of the same slots
as in the base (section 4.2). The macro is read only if the word holding that
beat is not the one in the read register, so within a line a slot is read
for word 0 at the line's first position and then at every second position,
and the last position of a line, which needs the same beat as the one before
it, reads nothing. A read is never delayed, because the prefetch pipe's timing
is fixed by the beats.

The read register loads from ``A_DOUT`` in the cycle after each read and
holds until the next read of that macro. It is never loaded on an advance,
because ``A_DOUT`` is not held through the writes that go on while the main
tap stalls. Every write that lands in the macro at the register's address
also updates the written half of the register, so the register always equals
the macro's word. The beat register of stage R2, one 32-bit register a slot
as in the base, loads the needed half at ``advance[2]``, with the beats of
that slot and word that are still in the half-word register or the write
queue laid over it (section 8.5). The stages, the prefetch depth and the
latencies of section 4 are unchanged.

8.4 Writes
----------

The raw side collects the even beat of a word in a half-word register and
hands the word whole (``A_BM`` all ones) to a write queue when the odd beat
arrives. A line with an odd number of beats, which the frame geometry allows
on reduced frames, leaves its last beat in the half-word register marked to
go alone. It enters the queue with the other half masked in the next cycle
that brings no beat, or when the next line's first beat takes its place, and
it is forwarded from the register until then. Queuing it in the cycle of its
arrival broke the three-cycle bound on odd-length lines at full rate in unit
simulations of the line buffer. A beat that is not the partner of the held
even beat (which only a broken line can give) pushes the held beat alone in
the same way. At most one word enters the queue a cycle.

The queue has two entries. An entry is written at the first clock edge at
which its macro is not read, and each macro has its own address and data
select, so two entries for different macros are written at the same edge.
For one macro the older entry goes first. Two entries are needed because, at
the end of an odd-length line, the lone beat and the next line's first word
can both meet reads, and the older entry then waits up to three cycles. A
reset empties the half-word register and the queue.

A raw transfer in cycle *t* reaches the macro at the end of *t* + 2 at the
earliest, as in the base (section 4.2), and the written-word pointer moves at
the end of *t* + 1 as before, so the readiness test of section 4.2 is
unchanged.

8.5 Forwarding and equality
---------------------------

Every beat reaches the window with the value that the base's macro holds for
that slot and beat when the base reads it. Two mechanisms give this, both
matched by slot and word address and by half:

* A write that lands in the word that a slot's read register holds updates
  that half of the register. A word read before its odd beat arrived
  therefore picks the beat up when it is written, and no later read is needed
  for it.
* A beat still in the half-word register or in the write queue when the
  beat register loads is taken from there, the newest beat first.

Matching by address rather than by the written-word pointer also covers a beat
written over a word that the prefetch pipe still needs, so after an overrun
the derivative sees what the base would see. After an overrun, ``fault`` and
its cause are equal on both levels, and records that the interface
specification leaves unspecified may differ.

8.6 Assertions
--------------

The derivative's line buffer asserts that a queued write never waits more
than three cycles, that the queue never overflows, and that a macro never
gets a read and a write at one edge. The assertions are judged from each
reset until ``scan_en`` rises, and then rest until the next reset. Shift
loads the queue and the read state at random, and the capture cycles of a
scan test start from that state with no reset between patterns. A flag in
each module, set while ``scan_en`` is high and cleared by reset, holds them
off. The flag exists in simulation only. Synthesis reads the assertions in
their earlier form, guarded by ``scan_en`` alone, because Yosys maps a
different netlist when the text of the assertions it ignores changes.

8.7 Clocking
------------

The SRAM clocks are early of the registers that launch their inputs and
capture their output by what the single-port macro needs. Its input hold at
slow is 1.05 ns on ``A_DIN`` and ``A_BM`` and 0.85 ns on the address at
0.6 ns input slew, against up to 1.38 ns on the two-port macro, and its
access at slow is 6.42 to 6.56 ns, about 1 ns shorter, so the read path needs
no earliness of its own. The earliness is therefore set by the hold on
``A_DIN`` and ``A_BM``, and the register tree is balanced to the SRAM clocks'
arrival plus that hold, as in section 5.1. The read register may be fed
through the select of its update and the beat register through the
forwarding select, since the read path keeps about 2 ns after access.

8.8 Floorplan
-------------

The outline follows the rules of section 6. At ``TILES_PER_ROW`` = 24 the
floorplan stage gives the outline below (run place-1p-c), which is fixed in
the flow settings of the derivative.

.. table:: Derivative outline at T = 24

   ===============================  ==========================
   Figure                           Value
   ===============================  ==========================
   Die                              1332.96 x 2124.36 um
   Die area                         2,831,687 um2
   Core                             1312.80 x 2101.68 um
   Core area                        2,759,086 um2
   Synthesized cell area            532,363 um2
   SRAM area, six macros            900,614 um2
   Utilization at floorplan         51.94%
   Core aspect (height / width)     1.601
   ===============================  ==========================

The single-port macros are 784.48 um wide and 191.34 um high, with every
signal pin on one long edge. They stand in a column flush with the east and
south edges, as three back-to-back pairs 3.78 um apart, each pair's pin rows
facing one channel that opens west. The column takes the whole core height,
so each channel is (2,101.68 - 6 x 191.34 - 2 x 3.78) / 3 = 315.36 um high,
and the logic takes the 528.32 um strip west of the column.

Soft blockages keep global placement out of the channels, whose rows take
the cells that serve one macro. The read data registers and the selects
between ``A_DOUT`` and them move to the macro's pin row, with every cell up to
12 levels back from the macro's inputs whose loads all lie at that macro
(the macro's own select of the two queue entries), 5,485 cells in run
place-1p-c. A net whose loads lie in more than one channel, such as the
queue entries and the half-word register, gets a buffer in each channel
level with its loads there (920 buffers on 347 nets), so that its tree does
not cross over the macros, which leave no Metal2 or Metal4 to signals. The
raw tap pins start on the west edge level with the middle of the lowest
channel, the main tap pins are in the north half, and the other pins are on
the north edge, as on the base.

All traffic between the south and the north of the logic crosses the strip,
so global routing keeps 45% of Metal2 (the base keeps 35%), and the
placement target density is 0.65 of the strip.
