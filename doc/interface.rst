.. ======================================================================
.. interface.rst
.. Ports, transfers, packets, records and faults
.. ======================================================================

=======================================
Velvetleaf-LSC interface specification
=======================================

1 Overview
==========

Velvetleaf-LSC observes two AXI4-Stream taps of the main image pipe, the raw
input tap and the main-output tap, and never drives a handshake on either.
It recomputes every main-output pixel from the raw tap and reports the
differences as a 32-bit status stream and a level fault. Everything in this
document is seen at the ports of ``velvetleaf_lsc`` and counted in cycles of
``clk``. The function itself (demosaic, white balance, tone curve, compare)
is defined in the design plan, section 3. The document applies unchanged to
the derivative ``velvetleaf_lsc_1p``, whose line buffers are single-port
macros (design plan, section 8), and the table of section 9 states where its
line buffers resolve a collision differently.

A *transfer* on a tap is a cycle in which ``tvalid`` and ``tready`` are both
high at the ports. Every tap input is registered at the pins before any other
use, so a transfer in cycle *t* is seen by the logic in cycle *t* + 1.

2 Ports
=======

The block has the ports in the table below. Directions are seen from the
block.

.. table:: Ports of velvetleaf_lsc

   ==================  =====  =====  =====  ==================================================
   Port                Dir    Width  Edge   Function
   ==================  =====  =====  =====  ==================================================
   ``clk``             in     1      north  Core clock, 111.375 MHz (8.978 ns)
   ``rst_n``           in     1      north  Asynchronous reset, active low
   ``raw_tvalid``      in     1      west   Raw tap valid
   ``raw_tready``      in     1      west   Raw tap ready (driven by the main pipe)
   ``raw_tdata``       in     24     west   Two 12-bit pixels, even pixel in [11:0]
   ``raw_tuser``       in     2      west   [0] frame start, [1] configuration beat
   ``raw_tlast``       in     1      west   End of line, or end of a configuration packet
   ``main_tvalid``     in     1      west   Main-output valid
   ``main_tready``     in     1      west   Main-output ready (driven by the next stage)
   ``main_tdata``      in     60     west   Two 10-bit RGB pixels
   ``main_tuser``      in     1      west   Frame start
   ``main_tlast``      in     1      west   End of line
   ``sts_tvalid``      out    1      north  Status stream valid
   ``sts_tready``      in     1      north  Status stream ready (from the safety manager)
   ``sts_tdata``       out    32     north  Status word
   ``sts_tlast``       out    1      north  Last word of a record
   ``fault``           out    1      north  Level fault, held until reset
   ``scan_en``         in     1      north  Scan shift enable
   ``test_mode``       in     1      north  Test mode (reset synchronizer bypass)
   ``scan_in``         in     8      north  Scan chain inputs
   ``scan_out``        out    8      north  Scan chain outputs
   ==================  =====  =====  =====  ==================================================

The west-edge pins follow the main pipe's output pin order. They are placed
from south to north in the order below, raw tap pins above the south SRAM row
and main tap pins in the north half of the edge.

.. table:: West-edge pin order, south to north

   ========  ==========================================================================
   Group     Pins, in order
   ========  ==========================================================================
   Raw       ``raw_tvalid``, ``raw_tready``, ``raw_tuser[0]``, ``raw_tuser[1]``,
             ``raw_tlast``, ``raw_tdata[0]`` to ``raw_tdata[23]``
   Main      ``main_tvalid``, ``main_tready``, ``main_tuser``, ``main_tlast``,
             ``main_tdata[0]`` to ``main_tdata[59]``
   ========  ==========================================================================

The north-edge pins are placed from west to east as ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``,
``sts_tready``, ``sts_tvalid``, ``sts_tlast``, ``sts_tdata[31:0]``, ``fault``.

3 Data formats
==============

3.1 Raw tap
-----------

A raw pixel beat (``raw_tuser[1]`` = 0) carries pixels *x* = 2\ *w* in
``raw_tdata[11:0]`` and *x* = 2\ *w* + 1 in ``raw_tdata[23:12]`` of line *y*,
where *w* is the beat's word index in the line. The mosaic is RGGB: even lines
hold R at even *x* and G at odd *x*, odd lines hold G at even *x* and B at odd
*x*. ``raw_tuser[0]`` is high on the first beat of a frame (line 0, word 0)
and low on every other beat. ``raw_tlast`` is high on the last beat of each
line (word *W*\ :sub:`d` − 1, where *W*\ :sub:`d` is the frame width in pixels
divided by 2).

A configuration beat (``raw_tuser[1]`` = 1) belongs to a configuration packet,
described in section 5. ``raw_tuser[0]`` is ignored on configuration beats.

3.2 Main-output tap
-------------------

A main beat carries two 10-bit RGB pixels of line *y*, word *w*, in the layout
below. ``main_tuser`` is high on the first beat of a frame and ``main_tlast``
on the last beat of each line.

.. table:: main_tdata layout

   ========  ==========  ========
   Bits      Pixel x     Channel
   ========  ==========  ========
   [9:0]     2w          R
   [19:10]   2w          G
   [29:20]   2w          B
   [39:30]   2w + 1      R
   [49:40]   2w + 1      G
   [59:50]   2w + 1      B
   ========  ==========  ========

4 Stream timing rules
=====================

The raw tap leads the main-output tap by the main pipe's latency. The block
checks a stream correctly when the three rules below hold. Lines are counted
continuously across frames for rule 3. A cycle count between two transfers
is the difference of the cycles in which they take place at the ports.

.. table:: Stream timing rules

   ====  =================  =================================================================
   Rule  Name               Requirement
   ====  =================  =================================================================
   1     Minimum lead       The main beat of line *y*, word *w* takes place at least 11
                            cycles after the raw beat of line min(*y* + 1, *H* − 1), word
                            min(*w* + 1, *W*\ :sub:`d` − 1) of the same frame.
   2     Frame gap          The first main beat of a frame takes place at least 12 cycles
                            after the last main beat of the previous frame.
   3     Maximum lead       The first raw beat of line *y* + 5 takes place after the last
                            main beat of line *y*.
   ====  =================  =================================================================

Rule 1 gives the minimum raw-to-main lead of one line plus 2 pixels plus
11 cycles at full rate. It counts two cycles of the raw write path and the
ten registers of the prefetch pipe (design plan, section 4). Rule 2 counts the
copy of the frame parameters and the refill of the empty prefetch pipe. A beat
that breaks rule 1 by one cycle or more finds the prefetch pipe empty and
raises the underrun fault. Rule 3 keeps four lines of latency in the six
line buffers. A raw stream is certain to raise the overrun fault when the first
beat of raw line *y* + 5 takes place before the main beat of line *y*, word
*W*\ :sub:`d` − 12.

Within these rules both taps may stall at any cycle for any length, lines may
follow each other with no idle cycle, and the horizontal and vertical blanking
of either tap may have any length. A 1920-pixel line takes 960 cycles at full
rate on both taps.

5 Configuration packets
=======================

5.1 Format
----------

A configuration packet is a run of configuration beats that ends with
``raw_tlast``. It has exactly 47 beats. Beat *k* carries register *k* of the
map in section 5.3 in ``raw_tdata[15:0]``, right-aligned. ``raw_tdata[23:16]``
is ignored. A complete packet is sent in every vertical blanking of the raw
tap, after the last pixel beat of a frame and before the first pixel beat of
the next.

5.2 Banks and the packet receiver
---------------------------------

The parameters are double-buffered in a *write bank* and an *active bank*.

* The receiver writes each configuration beat into the write bank as it
  arrives. A packet that ends with ``raw_tlast`` on its 47th beat marks the
  write bank complete. The first beat of a packet marks it incomplete.
* A packet of another length raises the packet fault, and the write bank stays
  incomplete. A pixel beat while a packet is open (after its first beat and
  before its ``raw_tlast``) also ends the packet short.
* The write bank is locked from each raw frame start that finds it complete
  until the shadow pipe copies it into the active bank (section 6.3). A
  configuration beat while the bank is locked raises the packet fault and is
  discarded.
* After reset the receiver is not yet synchronized. It treats the first
  configuration beat that it sees as the first beat of a packet. Until one
  packet of exactly 47 beats has ended, a shorter packet is discarded without
  a fault. A packet of more than 47 beats always raises the packet fault, on
  its 48th beat.

5.3 Register map
----------------

The table below gives the registers in packet order. Reset values apply in
both banks. They are never used for checking, since the block arms only after
a complete packet, and are given for completeness. *T* is the parameter
``TILES_PER_ROW``.

.. table:: Configuration registers

   ======  ================  ====  ===============  =======================================
   Beat    Name              Bits  Reset            Meaning
   ======  ================  ====  ===============  =======================================
   0       ``width``         12    1920             Frame width in pixels, even, 32 to 1920
   1       ``height``        11    1080             Frame height in lines, 8 to 2047
   2       ``tile_width``    12    1920 / T         Tile width in pixels, even, at least 8
   3       ``tile_height``   11    64               Tile height in lines, at least 2
   4       ``gain_r``        10    256              R gain, unsigned 2.8
   5       ``gain_g``        10    256              G gain, unsigned 2.8
   6       ``gain_b``        10    256              B gain, unsigned 2.8
   7       ``tol_r``         10    4                R tolerance
   8       ``tol_g``         10    4                G tolerance
   9       ``tol_b``         10    4                B tolerance
   10      ``gross``         10    64               Gross difference limit
   11      ``bucket_inc``    8     1                Bucket increment per error beat
   12      ``bucket_leak``   16    1                Bucket leak per main line
   13      ``bucket_limit``  16    1000             Bucket fault level
   14 + i  ``knot[i]``       10    min(32 i, 1023)  Tone curve knot i, i = 0 to 32
   ======  ================  ====  ===============  =======================================

Bits above a register's width are ignored. The frame geometry must also give
at most *T* tiles per line (``width`` / ``tile_width``, rounded up, is at most
*T*) and at most
256 tile rows. A packet with values outside these ranges is taken as written,
and the checking results are then not specified.

6 Operation
===========

6.1 Arming after reset
----------------------

After reset both sides of the block are disarmed and ignore pixel beats.

* The raw side arms at the first raw frame start at which the write bank is
  complete, that is after a complete packet.
* The main side arms at the first main frame start after the raw side has
  armed.

A reset anywhere in a frame, including between the raw and the main frame
start of one frame, therefore never pairs the wrong frames. Each later frame
on one side pairs with the next frame on the other side.

6.2 Frames
----------

At each raw frame start that finds the write bank complete, the raw side
takes ``width`` and ``height`` from it and locks it. A raw frame start that
finds the write bank incomplete disarms the raw side (this follows a packet
fault). Each armed raw pixel beat is written into the line buffers. Frames
are checked in raw order.

6.3 Bank copy and priming
-------------------------

The shadow pipe copies the write bank into the active bank, and unlocks it,
when both of these hold: the raw side has started a frame that the shadow pipe
has not started, and the main side has taken the last beat of every frame that
the shadow pipe has started. The copy takes place at the end of cycle
*t* + 2, where *t* is the cycle of the transfer that makes both conditions
hold. The shadow pipe then fills with the results of the new frame as fast as
the raw words arrive. The main side takes its geometry, tolerances and bucket
parameters from the active bank.

6.4 Checking a beat
-------------------

Each armed main beat is compared with the shadow result for its line and
word. For each pixel *p* and channel *c* the difference is
*d* = \|*s* − *m*\|, where *s* is the shadow value and *m* the main value.

* *d* > ``tol_c`` counts the pixel as over tolerance on channel *c*.
* *d* > ``gross`` on any channel raises the gross fault. ``fault`` rises 3
  cycles after the cycle of the offending main transfer.
* A beat with at least one channel of either pixel over tolerance is an
  *error beat*.

6.5 Tiles
---------

Tiles are ``tile_width`` pixels wide and ``tile_height`` lines high. The beat
of line *y*, word *w* belongs to tile column ⌊2\ *w* / ``tile_width``⌋ and tile
row ⌊\ *y* / ``tile_height``\ ⌋. The last tile of a line or of a frame may be
smaller. For each tile the block keeps, for each channel, the number of pixels
over tolerance (saturating at 1023) and the largest difference of any channel
and pixel (0 to 1023).

A tile's record is pushed to the status stream after the last beat of that
tile on the last line of its tile row, with that beat counted. Its counts are
then cleared. Records come in raster order of tiles.

6.6 Leaky bucket
----------------

A 16-bit bucket level, cleared only by reset, follows the error beats.

* On each error beat the level rises by ``bucket_inc``, saturating at 65535.
* On the last beat of each main line, after that beat's increment, the level
  falls by ``bucket_leak``, stopping at 0.
* A level above ``bucket_limit`` after either step raises the bucket fault.

6.7 Frame end
-------------

After the last beat of a main frame, and after its last tile record, a frame
record is pushed. The frame number counts the main frames checked since
the main side armed, from 0, modulo 256.

7 Status stream
===============

7.1 Records
-----------

The status stream carries records of two 32-bit words. ``sts_tlast`` is high
on the second word. ``sts_tvalid`` stays high with the same word until a
transfer (``sts_tready`` high). The record formats are given below.

.. table:: Tile record

   ======  ========  =============================================
   Word    Bits      Field
   ======  ========  =============================================
   0       [31:30]   Record type, 01
   0       [29]      Lost: records were dropped before this one
   0       [28:21]   Tile row
   0       [20:15]   Tile column
   0       [14:10]   Zero
   0       [9:0]     Largest difference
   1       [31:30]   Zero
   1       [29:20]   B count
   1       [19:10]   G count
   1       [9:0]     R count
   ======  ========  =============================================

.. table:: Frame record

   ======  ========  =============================================
   Word    Bits      Field
   ======  ========  =============================================
   0       [31:30]   Record type, 10
   0       [29]      Lost: records were dropped before this one
   0       [28:21]   Frame number
   0       [20:9]    Zero
   0       [8:0]     Fault causes since reset (section 8)
   1       [31:19]   Zero
   1       [18]      Status overflow raised for this record (section 7.3)
   1       [17]      Bucket fault raised for this record (section 7.3)
   1       [16]      Gross fault raised for this record (section 7.3)
   1       [15:0]    Bucket level after the frame's last beat
   ======  ========  =============================================

The table below gives the release in which each record field first
appeared. A field that a release does not have reads as zero there, and no
field has changed its meaning since, so software written for an earlier
release reads the records of a later one unchanged.

.. table:: Record fields by release

   =============  ==================================  =======
   Record         Fields                              Release
   =============  ==================================  =======
   Tile           Every field                         1.0
   Frame          Word 0 and word 1 [15:0]            1.0
   Frame          Word 1 [18:16], frame cause bits    1.1
   =============  ==================================  =======

7.2 Status FIFO and back-pressure
---------------------------------

Records wait in a FIFO of 2\ *T* + 2 words, counting those of the record
being sent on ``sts_tdata`` (50 words at *T* = 24, the value the block is
built with), which holds every record of one tile row and the frame record.
A record is offered to the FIFO when it is made, and is dropped whole if fewer
than two words are free. A dropped record sets the lost flag, which the next
record that enters the FIFO carries and then clears, and raises the status
overflow fault.

No record is lost while ``sts_tready`` is low for any stretch that holds the
records of at most one tile row, provided that the FIFO has emptied before
the first record of the next tile row is made. Tile rows end ``tile_height``
lines apart, so at the default geometry (64-line tiles, 1,650-cycle lines) the
longest tolerated low time is 63 lines, 103,950 cycles (0.93 ms), once per
tile row.

7.3 Frame cause bits
--------------------

The cause bits of word 0 [8:0] are sticky from reset, so once a cause has
been raised they no longer tell which later frames raised it again. Word 1
[18:16] of the frame record tells that for the three causes after which
checking goes on: gross (bit 16), bucket (bit 17) and status overflow
(bit 18). The causes 2 to 7 get no frame bit, because the records offered
after them are not specified (section 8).

* A frame bit is set when its cause is raised after the previous frame record
  entered the status FIFO and before the cycle in which this record is offered.
* The bits are cleared only when a frame record enters the FIFO. Tile records
  never clear them.
* A frame record that is dropped (section 7.2) leaves the bits set, so the next
  frame record that enters the FIFO carries the causes of both frames. Its
  frame number shows the gap, and the first record that enters after the drop
  (most often a tile record of the next frame) carries the lost flag. The drop
  itself raises the status overflow cause, so the next frame record also has
  bit 18 set.
* Reset clears the bits.

A tile record is offered in cycle *t* + 3, where *t* is the main transfer of
the tile's last beat, and the frame record in *t* + 4. A cause raised by the
last beat of a frame lands in that frame's record. The compare of a main
transfer in cycle *t* runs in cycle *t* + 2, and its gross or bucket cause is
held from cycle *t* + 3, the cycle in which ``fault`` rises, one cycle before
the frame record is offered. A tile record dropped in cycle *t* + 3 raises
the status overflow cause in that cycle, which the frame record of cycle
*t* + 4 carries as well.

8 Faults
========

Each cause below sets a sticky bit that only reset clears. ``fault`` is the
registered OR of the bits. The bits are reported in every frame record, which
also shows which of the gross, bucket and status
overflow causes were raised for that frame (section 7.3).

.. table:: Fault causes

   ===  ===================  ======================================================================
   Bit  Cause                Raised when
   ===  ===================  ======================================================================
   0    Gross                A difference exceeds ``gross`` (section 6.4)
   1    Bucket               The bucket level exceeds ``bucket_limit``
   2    Underrun             An armed main beat finds no shadow result ready (rule 1 or 2 broken)
   3    Overrun              An armed raw beat would overwrite a line that is still needed (rule 3)
   4    Tag                  A line-buffer word read back does not carry the expected frame parity
                             and line number
   5    Raw framing          An armed raw pixel beat has ``raw_tlast`` or a frame start in the wrong
                             place, or comes after the last line of a frame without a frame start
   6    Main framing         The same, on the main-output tap
   7    Packet               A packet of the wrong length, or a configuration beat while the write
                             bank is locked
   8    Status overflow      A record is dropped because the FIFO is full
   ===  ===================  ======================================================================

A line-buffer word whose frame parity or line number has changed since it was
written raises the tag cause at its first read, and ``fault`` rises 4 cycles
after the cycle of that read when main transfers take place in that cycle and
the next, or later when they do not. For the underrun, overrun, raw framing,
main framing and packet causes, ``fault`` rises 2 cycles after the transfer
that raises the cause, and for the status overflow cause 1 cycle after the
dropped record is offered.

After one of the causes 2 to 7 has been raised, the status records offered
after it are not specified, but ``fault`` stays high and the cause bits are
kept. After a gross, bucket or status overflow fault, checking and reporting
go on as before.

9 Shared resources
==================

The table below gives the outcome wherever two requests meet on one address
or resource.

.. list-table:: Collisions and their outcome
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Line-buffer port A write and port B read on the same macro and address
     - Never happens within the rules of section 4. A word is read only after the cycle in which it was written, and a line is overwritten only after its last read. After an overrun it can, and the assertion in the SRAM wrapper then fails.
   * - Port A and port B on different addresses of one macro
     - The order is free. The macro serves both in the same cycle. On ``velvetleaf_lsc_1p`` this pair of requests is the next row.
   * - ``velvetleaf_lsc_1p``: raw-side write and prefetch read on one single-port macro in one cycle
     - The read goes first and the write waits in the write queue of two entries, at most three cycles. The queue never overflows within the rules of section 4, and the macro never gets a read and a write at one edge. Assertions in the line buffer state all three. Each macro has its own write select, so queued writes to two macros take effect in one cycle.
   * - ``velvetleaf_lsc_1p``: a read of a word whose beats are still in the half-word register or the write queue, or are written after the read
     - The beats are forwarded to the read, and a write that lands in a word held in a read register updates that half of it, both matched by slot and word address. The window therefore sees exactly what ``velvetleaf_lsc`` sees, and all outputs are equal in every cycle within the rules of section 4. After an overrun, ``fault`` and its cause are equal, and the records that follow may differ as section 8 allows.
   * - Configuration beat against the bank copy
     - The bank is locked from the raw frame start to the copy. A beat in that window is discarded with the packet fault.
   * - Tile record against the last update of its tile
     - The record carries the counts with that beat included, and the tile starts the next tile row from zero.
   * - Record push against a full FIFO
     - The record is dropped whole (section 7.2).
   * - Record push and a status transfer in one cycle
     - Both take effect. A FIFO that is full at the start of the cycle counts as full for the push, even if it sends a word in that cycle.
   * - Frame record and the last tile record of the frame
     - The tile record enters the FIFO first.
   * - Several fault causes in one cycle
     - All their bits are set, and for the gross, bucket and status overflow causes their frame bits too (section 7.3).
   * - Gross, bucket or status overflow cause raised in the cycle in which a frame record enters the FIFO
     - The record that enters does not carry it. The bits are cleared by that push and the cause sets its bit again in the same cycle, so the next frame record that enters carries it. Within the rules of section 4 this does not occur: a gross or bucket cause needs a compared main beat, and the frame gap keeps the next frame's first compare at least 12 cycles after the previous frame's last beat, while no other record is offered in the cycle of a frame record.

10 Reset
========

``rst_n`` asserts asynchronously and is released through a two-stage
synchronizer, which ``test_mode`` bypasses. The block has one clock and one
reset domain. While the internal reset is asserted, no tap transfer is taken,
``sts_tvalid`` is low and ``fault`` is low. A reset clears every fault cause
and the frame cause bits, the bucket, the status FIFO (records not yet sent
are lost) and its lost flag, the tile counts, the arming of both sides and
the packet receiver's synchronization, and puts both banks at their reset
values with the write bank incomplete. The first
cycle after the internal reset ends is an ordinary cycle: a transfer in it is
taken.

11 Test modes
=============

The table below gives the two timing modes.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clock
     - Held
     - Purpose
   * - ``func``
     - 8.978 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Functional operation and scan capture
   * - ``shift``
     - 40.0 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - Scan shift at 25 MHz

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. The line-buffer
SRAMs are not scanned. In the RTL ``scan_out`` is driven low, and the chains
are stitched after placement.
