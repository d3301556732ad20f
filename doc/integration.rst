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

The block described is release 2.0. Its figures come from run
release-2.0e (``make signoff`` at commit 3deae70, which ended with SIGNOFF
PASS) unless another run is named with them. The clock arrivals and port
slacks of sections 4.2 and 4.3 come from ``scripts/port_timing.py`` on that
run's hand-off views, in OpenROAD sessions of one corner each. Figures named
with run release-1.0 or release-1 are release 1.0's, where release 2.0 was
not measured again. The main figures are summarized below.

.. table:: Summary, run release-2.0e

   ===============================  ============================================
   Figure                           Value
   ===============================  ============================================
   Die                              1587.84 x 2532.60 um
   Clock                            ``clk``, 8.978 ns (111.375 MHz)
   Scan shift clock                 40.0 ns (25 MHz)
   Standard cells without fill      34,264
   SRAMs                            6 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
   Signal routing                   Metal2 to Metal5
   Supply pins                      ``VDD`` and ``VSS`` on TopMetal1
   Setup slack, slow corner         +0.352 ns (functional mode)
   Hold slack, worst corner         +0.068 ns (fast corner)
   Power on the workload            31.6 mW at typical (estimate, section 5.1)
   Static IR drop                   0.11% on ``VDD``, 0.07% on ``VSS``
                                    (estimate, section 5.2)
   DRC and LVS                      Pass, SRAMs as black boxes
   ===============================  ============================================

2 Hand-off views
================

2.1 Files
---------

The views below are built by ``make views`` from the routed database. They are
not committed, because they are rebuilt from the repository.

.. table:: Hand-off views

   ===================================  ==================================================
   View                                 Contents
   ===================================  ==================================================
   ``velvetleaf_lsc.gds``               Routed layout with filler cells, the standard-cell
                                        and SRAM layouts merged in
   ``velvetleaf_lsc.lef``               Abstract with signal pins on the edges and layers of
                                        section 3, obstructions on Metal1 to Metal5, supply
                                        pins on TopMetal1, nothing on TopMetal2
   ``velvetleaf_lsc.v``                 Gate netlist with the scan chains and the clock
                                        tree, without filler cells
   ``velvetleaf_lsc_slow.spef``         Extracted parasitics, capacitance scaled by 1.12
   ``velvetleaf_lsc_fast.spef``         Extracted parasitics, capacitance scaled by 0.88
   ``velvetleaf_lsc_func.sdc``          Stand-alone constraints of the functional mode
   ``velvetleaf_lsc_shift.sdc``         Stand-alone constraints of the scan shift mode
   ``velvetleaf_lsc_func_slow.lib``     Timing model, functional mode, slow corner
   ``velvetleaf_lsc_func_fast.lib``     Timing model, functional mode, fast corner
   ``velvetleaf_lsc_shift_slow.lib``    Timing model, shift mode, slow corner
   ``velvetleaf_lsc_shift_fast.lib``    Timing model, shift mode, fast corner
   ``func_slow/`` to ``shift_fast/``    Timing reports of each mode and corner
   ===================================  ==================================================

The SPEF files are one extraction with nominal rules. The slow and fast files
differ only in the ``*C_UNIT`` header line (1.12 PF and 0.88 PF), which is how
sign-off spreads the rules' capacitance for its slow and fast corners.
Resistance is not scaled. A reader that ignores the multiplier in ``*C_UNIT``
loses the corner spread. The extraction has no fill in it (section 5.3).

The stand-alone constraints are generated from the block's own constraints
with every value written out, so they need no other file. The port delays are
given against the clock pin of one register inside the block, the register
whose clock arrives nearest the mean register arrival at both corners. The
header of each file names that pin and its offset from the mean at each
corner.

Each Liberty model was written in an OpenROAD session with one corner loaded
and the mode's constraints, but without their driving cell, so that the
chip's own driver is timed into every input arc. The models carry the
block's clock-tree latency (section 4.2).

The reports of each mode and corner give the worst setup and hold paths by
group (register to register, inputs, outputs, SRAM read, SRAM write),
summaries of slew, capacitance and fanout, the clock arrivals at the
registers, and the slack of the stall-enable network. The fanout summary
counts the antenna diodes on a net as loads, so two nets show nine loads
against the limit of eight. Sign-off counts the diodes as capacitance and
found at most eight loads.

``make views`` also reads each mode and corner back in a fresh OpenROAD
session from the LEF and Liberty of section 2.2 and the hand-off netlist,
SPEF and constraints alone. It fails on a warning while the
constraints are read, on unconstrained endpoints, and on slack more than
5 ps from its own timing. In run release-1.0 the read-back gave the same
hold slack and up to 4 ps less setup slack at the fast corner, because the
hand-off constraints count from one register for both corners.

2.2 Loading
-----------

The block can be timed flat from the netlist, one corner a session, as
sign-off timed it. The Liberty files must be the ones that sign-off read: the
standard-cell Liberty and LEF of the OpenROAD flow's IHP SG13G2 platform
(``$FLOW_HOME/platforms/ihp-sg13g2``, cell Liberty revision 0.1.3) and the
SRAM Liberty and LEF of the kit (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``).
A session at the slow corner in OpenROAD reads as follows.

.. code-block:: tcl

   set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
   set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

   read_lef $platform/lef/sg13g2_tech.lef
   read_lef $platform/lef/sg13g2_stdcell.lef
   read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef

   read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

   read_verilog velvetleaf_lsc.v
   link_design velvetleaf_lsc
   read_spef velvetleaf_lsc_slow.spef
   read_sdc velvetleaf_lsc_func.sdc

   report_checks -path_delay min_max

The fast corner reads ``sg13g2_stdcell_fast_1p32V_m40C.lib``,
``RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib`` and
``velvetleaf_lsc_fast.spef`` in their place, and the shift mode reads
``velvetleaf_lsc_shift.sdc``. OpenSTA takes the same commands without the
``read_lef`` lines. At chip level the block is read as a macro, with
``velvetleaf_lsc.lef`` after the kit's LEF files and one of the block's
Liberty models for each mode and corner.

The standard-cell Liberty of the kit itself (``$PDK_ROOT/ihp-sg13g2``) is
revision 0.1.4 and differs from the platform's in its timing. With it, the
final database of run release-1 times as shown below, against the sign-off
figures with the platform's Liberty.

.. table:: Worst slack with either standard-cell Liberty, run release-1

   ======================  ==============  ==============
   Mode and check          Platform 0.1.3  Kit 0.1.4
   ======================  ==============  ==============
   func, setup, slow       +0.452 ns       +0.189 ns
   func, hold, slow        +0.102 ns       +0.055 ns
   func, setup, fast       +2.808 ns       +2.727 ns
   func, hold, fast        +0.096 ns       +0.061 ns
   shift, setup, slow      +27.946 ns      +27.875 ns
   shift, hold, fast       +0.096 ns       +0.061 ns
   ======================  ==============  ==============

The block was signed off with revision 0.1.3 only. Both give positive slack,
but the figures of this document hold for revision 0.1.3.

3 Placement and pins
====================

The block is 1587.84 um wide and 2532.60 um high, a core 1.6 times as high as
it is wide with a margin of about 10 um. Its west edge must face the main
pipe, whose output pin order the tap pins follow from south to north
(interface specification, section 2). The status stream, fault, clock, reset
and scan pins are on the north edge and should face the safety manager and
the chip's clock and test logic. The pin groups are placed as given below
(die coordinates from the south-west corner, pin centres, run release-1.0).

.. table:: Pin groups

   ===========================  =====  =========  =========  ==================
   Group                        Edge   Layer      Pitch      Position
   ===========================  =====  =========  =========  ==================
   Raw tap, 29 pins             west   Metal3     1.68 um    y 436.80 to 483.84
   Main-output tap, 64 pins     west   Metal3     1.68 um    y 1840.02 to 1945.86
   Clock, reset, test, scan,    north  Metal4     1.92 um    x 397.44 to 503.04
   status and fault, 56 pins
   ===========================  =====  =========  =========  ==================

Every signal pin is 1.0 um long. Signals route on Metal2 to Metal5 inside the
block, and the abstract blocks Metal1 to Metal5 over the whole block. TopMetal1
carries only the block's supply stripes. TopMetal2 is free for the chip.

The block's supply pins are vertical TopMetal1 stripes, 2.2 um wide, over the
full core height. Each rail has one stripe every 75.6 um, and the rails
alternate 37.8 um apart, as shown below. The SRAMs' array supply is joined to
``VDD`` inside the block, so the block has one supply and one ground.

.. table:: TopMetal1 supply stripes (stripe centres)

   =====  =======  =========================
   Rail   Stripes  x positions
   =====  =======  =========================
   VSS    21       28.98 + 75.6 k um, k = 0 to 20
   VDD    20       66.78 + 75.6 k um, k = 0 to 19
   =====  =======  =========================

4 Timing
========

4.1 Corners
-----------

Sign-off timed both modes at the three corners below, with extracted
parasitics, 5% on-chip variation on cells and nets, and uncertainty of
270 ps for setup and 50 ps for hold. The hand-off views cover the slow and
fast corners.

.. table:: Corners

   =======  ======================  ======================  ===========  =======================
   Corner   Standard cells          SRAM                    Capacitance  Used for
   =======  ======================  ======================  ===========  =======================
   slow     1.08 V, 125 C           1.08 V, 125 C           1.12 x       Setup and hold
   typical  1.20 V, 25 C            1.20 V, 25 C            1.00 x       Setup and hold, power,
                                                                         IR drop, clock slew
   fast     1.32 V, -40 C           1.32 V, -55 C           0.88 x       Setup and hold
   =======  ======================  ======================  ===========  =======================

The kit has no SRAM Liberty at -40 C. Its fast SRAM view is characterized at
-55 C, 15 C colder than the fast cell view. Sign-off timed the fast corner
with the two together and named it after the cells (``fast_1p32V_m40C``).
The SRAM arcs at that corner (clock to ``B_DOUT``, and setup and hold at the
macro inputs) are therefore those of a colder die than the cells around them,
and every fast-corner figure on a path that starts or ends at a macro is an
estimate for -40 C. The worst such path is hold into ``A_DIN`` of
``g_slot[3]`` at +0.154 ns. The block's worst fast hold, +0.096 ns, is a
register-to-register path that does not touch a macro. A chip-level run that
loads the same pair of files reproduces these figures.

Paths into and out of the SRAMs rest on the macro's Liberty model, which
the block cannot check inside, and are marked as estimates (est.) in the
tables below.

4.2 Clock
---------

``clk`` is the only clock. It reaches the registers directly or through one
of 141 clock gates, and both ports of all six SRAMs without a gate. The
SRAM clock pins are scheduled 1.30 to 1.86 ns ahead
of the mean register arrival at slow, to cover the SRAM read path and the
macros' input hold times. The clock arrivals in the table below are midway
between the early and late arrival under the 5% derate, which is how
sign-off counts them. The first three rows have the constraints'
``sg13g2_buf_4`` driving ``clk``, as sign-off has. The last three have an
ideal edge at the ``clk`` pin, as the Liberty models do.

.. table:: Clock arrival, run release-2.0e

   =======================================  ==================  ==================
   Figure                                   Slow                Fast
   =======================================  ==================  ==================
   Registers, mean                          2.520 ns            1.015 ns
   Registers, earliest to latest            2.186 to 3.017 ns   0.896 to 1.226 ns
   SRAM clock pins                          0.660 to 1.220 ns   0.293 to 0.542 ns
   Registers, mean, ideal edge at ``clk``   2.408 ns            0.973 ns
   Registers, ideal edge                    2.075 to 2.905 ns   0.853 to 1.184 ns
   SRAM clock pins, ideal edge              0.548 to 1.108 ns   0.251 to 0.500 ns
   =======================================  ==================  ==================

The means with the driver equal sign-off's own (2.520 ns slow,
1.558 ns typical, 1.015 ns fast). The 153 registers on port paths
lie within 0.369 ns of the mean at slow and 0.158 ns at fast,
and the worst register clock slew at typical is 103 ps.

Each Liberty model carries the latency as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``, for an ideal edge at the pin. The
minimum is the earliest SRAM clock pin and the maximum the latest register
(0.548 and 2.905 ns at slow, 0.251 and 1.184 ns at
fast, rising edge, in the functional models). The ``clk`` pin presents
0.0363 pF of the block's own pins and wire at slow and
0.0403 pF at fast. The models give 0.0463 and
0.0503 pF, which include the constraints' 10 fF port load, and
every other input pin of the models is 10 fF high in the same way.

The chip's clock tree should treat ``clk`` as a sink with its own insertion
delay equal to the mean register arrival for an ideal edge, 2.408 ns
at slow and 0.973 ns at fast. The block's registers are then clocked
with the chip registers of the main pipe and the safety manager, which is
what the port budgets of section 4.3 assume. A tool that takes the
insertion delay from ``max_clock_tree_path`` balances the latest register
instead, 0.497 ns after the mean at slow and 0.211 ns at fast. The
block's registers are then clocked that much ahead of the chip's, and the
chip must take the difference from its side of the input budgets and from
the hold margin of its registers that capture the block's outputs.

The tree can be balanced exactly at one corner only. For an ideal edge the
block's mean latency is 2.47 times as long at slow as at fast, while
sign-off found the cells 2.27 times as slow. A chip tree that matches the
block at one corner will differ from it at the other by however much its own
delay scales differently, and the chip must count that difference as skew
at the block's ports.

4.3 Port budgets
----------------

The port budgets in the table below are the specification's for the taps and
the status pins, and a quarter of the period for the test pins. Each input
delay is the time after the clock edge at which the chip's data reaches the
pin, and each output delay is the time that the chip takes from the pin to
its own register. Both count from the mean register clock arrival inside the
block, for which the stand-alone constraints name a reference register pin
(section 2.1). The same budgets apply in both modes, except that the test
pins scale with the period.

.. table:: Port budgets

   =========================================  =====  ===========  ===========  ===========
   Ports                                      Dir    Max, func    Max, shift   Min
   =========================================  =====  ===========  ===========  ===========
   ``raw_*``, ``main_*``                      in     3.6 ns       3.6 ns       0.0 ns
   ``sts_tready``                             in     4.5 ns       4.5 ns       0.0 ns
   ``sts_tvalid``, ``sts_tdata``,             out    4.5 ns       4.5 ns       0.0 ns
   ``sts_tlast``, ``fault``
   ``scan_en``, ``test_mode``, ``scan_in``    in     2.2445 ns    10.0 ns      0.0 ns
   ``scan_out``                               out    2.2445 ns    10.0 ns      0.0 ns
   =========================================  =====  ===========  ===========  ===========

A minimum of 0.0 ns means that an input must not change before the mean
register clock arrival, and that a chip register capturing an output must
not need hold time beyond its own clock arrival matched to that mean. The
port timing assumes an ``sg13g2_buf_4`` driving every input and 10 fF on
every port. A weaker driver or a heavier load must be timed by the chip.

The worst slack on each group of port paths, read from the hand-off views
by ``scripts/port_timing.py``, is given below. ``sts_tready`` has the least
setup margin of any port, so its 4.5 ns budget must be met exactly. Its
worst path ends at the status FIFO's count register.

.. table:: Worst slack on port paths, run release-2.0e

   ======================================  ==========  ==========  ==========  ==========
   Ports                                   Setup slow  Setup fast  Hold slow   Hold fast
   ======================================  ==========  ==========  ==========  ==========
   ``raw_*``, ``main_*``                   +3.013 ns   +4.314 ns   +0.298 ns   +0.072 ns
   ``sts_tready``                          +0.648 ns   +2.775 ns   +0.939 ns   +0.357 ns
   ``sts_tvalid``, ``sts_tdata``,          +2.899 ns   +3.691 ns   +0.407 ns   +0.128 ns
   ``sts_tlast``
   ``fault``                               +3.382 ns   +3.902 ns   +0.663 ns   +0.216 ns
   ``scan_in``, shift mode                 +28.066 ns  +29.078 ns  +0.304 ns   +0.068 ns
   ``scan_out``, shift mode                +28.143 ns  +29.091 ns  +0.586 ns   +0.190 ns
   ======================================  ==========  ==========  ==========  ==========

4.4 Reset
---------

``rst_n`` is active low and asynchronous to ``clk``. Its assertion resets the
block at once, without a clock. Its release passes through a two-stage
synchronizer, so the internal reset ends two or three rising edges of
``clk`` after ``rst_n`` rises, and ``clk`` must run for the release to take
effect.
What a reset clears, and the rule that the first cycle after it is an
ordinary one, are given in the interface specification, section 10.

``rst_n`` has no clock relation, so it carries no port budget. Its delay
inside the block is bounded to one period by ``set_max_delay`` without clock
latency, and it has no hold check. Run release-2.0e met that bound with
+5.911 ns to spare at slow in the functional mode. With ``test_mode`` high
the synchronizer is bypassed and ``rst_n`` reaches every register's reset
directly (section 6).

4.5 Results
-----------

Sign-off found the worst slack below in each mode and corner.

.. table:: Worst slack, run release-2.0e

   =======  ===================  ==========  ==========
   Mode     Corner               Setup       Hold
   =======  ===================  ==========  ==========
   func     slow                 +0.352 ns   +0.278 ns
   func     typical              +2.012 ns   +0.149 ns
   func     fast                 +2.775 ns   +0.068 ns
   shift    slow                 +28.065 ns  +0.278 ns
   shift    typical              +28.726 ns  +0.149 ns
   shift    fast                 +29.078 ns  +0.068 ns
   =======  ===================  ==========  ==========

The worst setup path at slow runs from ``balanced[43]_reg/Q`` to ``u_tone_curve.lower_knot[3][5]_reg/D``, and the worst hold at fast from ``scan_in[1]`` to ``u_tile_accum.g_set[22].value[28]_reg/SCD``. The stall-enable network has +0.388 ns of setup slack at slow from the beat registers and the advance nets to any endpoint, +0.388 ns to the clock-gate and SRAM read enables, and +0.116 ns of hold at fast (``scripts/enable_slack.py``).

5 Power and fill
================

5.1 Power
---------

Power was computed on the sustained full-width workload of the testbench
(148.1 us of simulated time) in the functional mode at 8.978 ns, at the
typical corner, with extracted parasitics. The activity comes from a
simulation without cell delays, so glitch power is left out, and the SRAMs'
share comes from the macro's Liberty model. The figures are therefore
estimates.

.. table:: Power on the workload, typical corner, run release-2.0e (estimates)

   ==========================  ==========
   Component                   Power
   ==========================  ==========
   Clock network               5.50 mW
   Registers                   11.14 mW
   Combinational logic         7.77 mW
   SRAMs                       7.19 mW
   Total                       31.59 mW
   Of which leakage            0.012 mW
   ==========================  ==========

Release 1.1 drew 44.76 mW on the same workload, 18.00 mW of it in the clock network (run release-1.1b). The block's own clock tree and the gating of registers that hold while their clock runs (section 10) account for the difference.

5.2 Static IR drop
------------------

The static drop was computed at the power of section 5.1, with the supply
fed where the chip's TopMetal2 straps are assumed to cross the block's
TopMetal1 stripes. The assumed straps are horizontal, one of each rail every
150 um over the block, ``VDD`` at y = 75 + 150 k um and ``VSS`` at
y = 150 k um. That gives 340 feed points on ``VDD`` and 336 on ``VSS``, held
at the ideal supply. The results are given below.

.. table:: Static IR drop, run release-2.0e (estimates)

   =====  =======  =======  ======================================
   Rail   Drop     Limit    Worst point
   =====  =======  =======  ======================================
   VDD    0.11%    3%       1.28 mV, at x 884.12, y 1149.57 um
   VSS    0.07%    3%       0.82 mV, at x 884.12, y 1152.60 um
   =====  =======  =======  ======================================

The specification's limit of 3% on each rail is the block's share of the
chip's budget, counted from the TopMetal1 pins. The chip's own drop up to
those pins adds to the block's and must fit in the rest of the chip's budget.
Straps that are sparser than assumed, or that miss stripes, raise the block's
drop, which must then be computed again with the chip's feed points.

5.3 Fill and density
--------------------

The block holds filler cells (``sg13g2_fill_1`` and ``sg13g2_fill_2``) in
the free sites of its rows, but no metal or active fill, and the kit's
density rules were not run on it. The chip's fill must meet them over the
block on every layer.

The block's extraction has no fill in it, so its timing contains no coupling
to fill. Its timing counts coupling capacitance to ground, and no crosstalk
analysis was run. Fill added over the block raises wire
capacitance against the slacks of section 4, of which +0.352 ns of setup at
slow and +0.648 ns on ``sts_tready`` are the smallest. The block must be
extracted with the chip's fill and timed again.

6 Test
======

The block has full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains were stitched after placement in bands from the
north edge, and their lengths are given below. The two flops of the reset
synchronizer and the six SRAMs are not scanned.

.. table:: Scan chains, run release-2.0e

   ========  ===========
   Chains    Scan flops
   ========  ===========
   0 to 7    671 each
   Total     5,368
   ========  ===========

Shift is timed at 25 MHz (40 ns), so one load of the longest chain takes
671 cycles, 26.84 us. The test pins are used as below.

.. table:: Test pins

   ==============  ========  ========  ==================================================
   Pin             Shift     Capture   Function
   ==============  ========  ========  ==================================================
   ``scan_en``     1         0         Scan flops take ``SCD``. Every clock gate is open.
   ``test_mode``   1         0         Bypasses the reset synchronizer
   ``scan_in``     data      any       Chain inputs
   ``scan_out``    data      ignored   Chain outputs
   ==============  ========  ========  ==================================================

Capture is timed in the functional mode, with ``scan_en`` and ``test_mode``
low. A test program that keeps ``test_mode`` high through capture runs the
same register paths, with every register's reset taken straight from
``rst_n``, which must then be held high. In test mode the tester drives
``rst_n`` as a data pin and must hold it steady while shifting.
The testbench's test_mode run shows the bypass at the ports: with
``test_mode`` high a transfer in the cycle in which ``rst_n`` rises is
taken (test plan, section 5).

A shift simulation flushed every chain of the final database in run
release-2.0e. No test patterns were generated. Equivalence was proven with
``scan_en`` and ``test_mode`` low only.

In functional use ``scan_en`` and ``test_mode`` must be held low, and
``scan_in`` must be driven to a defined level. Each chain ends on a flop
with a reset, so every ``scan_out`` pin is low after reset and then toggles
with that flop's function. The chip should not use these pins outside test.

7 Line-buffer SRAMs
===================

The six SRAMs are the kit's ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. Port A
only writes and port B only reads, and both are clocked by ``clk``. The pins
that the function does not use are tied by tie cells inside the block as
given below, and none of them reaches a block port.

.. table:: SRAM pins tied inside the block

   ==========================================  =========  =======================================
   Pins                                        Value      Reason
   ==========================================  =========  =======================================
   ``A_DLY``, ``B_DLY``                        1          Required by the macro's datasheet
   ``A_REN``                                   0          Port A does not read
   ``A_BM``                                    all ones   Whole words are written
   ``B_WEN``                                   0          Port B does not write
   ``B_DIN``, ``B_BM``                         0          Unused without writes
   ``A_BIST_EN``, ``B_BIST_EN``                0          Functional ports selected
   ``*_BIST_CLK``, ``*_BIST_MEN``,             0          Inactive
   ``*_BIST_WEN``, ``*_BIST_REN``,
   ``*_BIST_ADDR``, ``*_BIST_DIN``,
   ``*_BIST_BM``
   ==========================================  =========  =======================================

``A_DOUT`` is left open. Because the BIST ports are tied off and the SRAMs are
not on a scan chain, the chip has no test access to the six memories through
the block. The SRAMs are black boxes to DRC and LVS, which checked only their
edges and their connections.

8 Items for the main pipe's owner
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

9 Release 1.1
=============

Release 1.1 is an all-layer functional ECO on release 1.0's routed block.
The only change at the ports is the content of the frame record: word 1
[18:16] carries the gross, bucket and status overflow causes raised for
that frame (interface specification, section 7.3). Release 1.0 drives zero
there, so software that reads release 1.0's records reads release 1.1's
unchanged. Pins, pin order, outline, supply pins and clock tree are release
1.0's, and the sign-off's frozen check holds them so.

Release 1.1's views are rebuilt from its commit, d1e18b6, where
``make eco1-views`` builds release 1.0 and then the ECO on its final
database. It writes release 1.1's views to ``build/eco1/flow/views/``, with
the same files, names and checks as release 1.0's (section 2), while
``build/flow/views/`` of that build holds release 1.0's. The abstract LEF
has release 1.0's pins and outline. The figures below come from run
release-1.1 (release 1.1 record, section 6: ``make signoff`` from a clean
checkout of commit 2e097cc), which gave the same figures as the earlier run
eco1-a, and are set beside release 1.0's. Run release-1.1b rebuilt both
levels from commit d1e18b6 identical to run release-1.1 through GDS and
every view (record "Release 1.1: bench at every tile column, tag faults",
section 5).

.. table:: Release 1.1 against release 1.0

   ===============================  ======================  ======================
   Figure                           Release 1.0             Release 1.1
   ===============================  ======================  ======================
   Setup, func, slow corner         +0.452 ns               +0.474 ns
   Hold, worst corner               +0.096 ns (fast)        +0.098 ns (fast)
   Setup, shift, slow corner        +27.946 ns              +27.945 ns
   Standard cells without fill      35,487                  35,526
   Scan flops                       5,365                   5,368
   Power on the workload            44.7 mW                 44.8 mW
   Static IR drop, worst rail       0.16%                   0.16%
   Sign-off                         SIGNOFF PASS            SIGNOFF PASS
                                    (release-1.0)           (release-1.1)
   ===============================  ======================  ======================

The three new flops lengthen scan chains 1, 2 and 3 to 672 flops each
(5,368 scan flops in all). The scan flush passes on the ECO database with
those lengths.

10 Release 2.0
==============

Release 2.0 is a base-layer re-spin of release 1.1. Its function, ports,
pin order, outline, supply pins and SRAM placement are release 1.1's, and
its views have the files, names and checks of section 2, built by
``make views`` in ``build/flow/views/`` at commit 3deae70. Only the clock
network changed for the integrator: the block's own clock tree and eleven
new clock gates give a different insertion delay (section 4.2) and less
power (section 5.1). The figures below set release 2.0 beside release 1.1.

.. table:: Release 2.0 against release 1.1

   ================================  ======================  ======================
   Figure                            Release 1.1             Release 2.0
   ================================  ======================  ======================
   Setup, func, slow corner          +0.474 ns               +0.352 ns
   Hold, worst corner                +0.098 ns (fast)        +0.068 ns (fast)
   Setup, shift, slow corner         +27.945 ns              +28.065 ns
   Register arrival, mean, slow      2.720 ns                2.520 ns
   Standard cells without fill       35,526                  34,264
   Clock gates                       130                     141
   Scan flops                        5,368                   5,368
   Power on the workload             44.8 mW                 31.6 mW
   Clock network power               18.0 mW                 5.5 mW
   Static IR drop, worst rail        0.16%                   0.11%
   Sign-off                          SIGNOFF PASS            SIGNOFF PASS
                                     (release-1.1b)          (release-2.0e)
   ================================  ======================  ======================

A chip that was balanced to release 1.1's clock arrival must take release
2.0's from section 4.2. Release 1.1's views are rebuilt from commit
d1e18b6 as given in section 9.
