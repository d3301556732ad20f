.. ======================================================================
.. design_review.rst
.. Findings of the plan review and their coverage
.. ======================================================================

=============================
Velvetleaf-LSC design review
=============================

1 Scope
=======

The findings below come from a review of the architecture plan against the
requirements, made before any design work by working concrete cases through
the plan, and from a second set of cases worked out later from the plan and
the requirements alone. Each finding is a case that failed on the plan as it
then stood. The specification (design plan and interface specification)
carries every fix, and each finding has a testbench run, an assertion or a
flow run that covers it. Run names are those of the testbench plan. The
findings ECO-1 to ECO-5 come from a review of the release 1.1 plan, the
functional ECO on release 1.0, and their runs are those of the release 1.1
record. The findings R2-1 to R2-7 come from a review of the release 2.0
plan, the re-spin with release 1.1 folded in and the clock network rebuilt
for power. Their runs are those of the records "Release 1.1: where the clock
power goes", "Release 2.0: a clock tree for power" and "Release 2.0:
outline, register gating and sign-off". The findings R3-1 to R3-3 come
from a review of the release 3.0 plan, the derivative ``velvetleaf_lsc_1p``
with single-port line buffers (design plan, section 8). Where a row says that a run is
still to come, the finding is fixed in the plan but not yet covered.

2 Findings
==========

The table below lists the findings, their severity, the fix and the covering
test or run.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At a raw lead of one line + 22 pixels, priming ended about 3 cycles after main beat 0 arrived, and a merged priming advance left the pipe one position short for the whole frame.
     - High
     - Each position is issued as soon as its raw words are written (the underrun pointer test). A beat before its position is ready is an underrun and is never merged. Rules 1 and 2 of the interface specification give the exact bounds.
     - Run ``lead``: every position at the exact minimum lead (rule 1) and frame gap (rule 2), and one cycle below, which must fault
   * - DR-2
     - A packet late in the blanking was applied one frame late, and a packet arriving at the bank copy left a half-written bank.
     - High
     - Packets count only at the expected length. The write bank is locked from the raw frame start to the copy, and a beat in that window is a packet fault.
     - Run ``config``: late packets that change gains, curve and tolerances, and a cut-short packet
   * - DR-3
     - Reset released between the raw and the main frame start paired the wrong frames, and a packet before the first frame start after reset was lost.
     - High
     - A packet counts only from its first beat. The raw side arms at the first frame start after a complete packet, the main side at its first frame start after that.
     - Run ``reset``: release between the two frame starts and in mid-line, with a transfer in the first cycle after reset
   * - DR-4
     - Priming cycles enabled the compare and the accumulators with stale main data, which raised a gross fault at every frame start.
     - Medium
     - ``beat`` alone drives compare, gross test, accumulators and bucket. ``advance`` drives only the prefetch pipe and the read ports.
     - Runs ``clean`` and ``stalls``: fault low and every tile count zero
   * - DR-5
     - Port A wrote a word on the same edge that port B of that macro read it, and all six read ports toggled on every advance.
     - Medium
     - Only the window slots are read, and a word is read only after the cycle in which it was written.
     - Assertion in ``lsc_sram_2p`` in every run and in gate-level simulation
   * - DR-6
     - Six stacked SRAMs left 37 um for each pin row and did not fit the core at 20 tiles per row.
     - High
     - SRAMs in an L: two on the south edge facing an 80 um channel, four in two facing pairs with 160 um channels on the east edge.
     - Floorplan stage and the CI floorplan check, at the chosen and the smallest core
   * - DR-7
     - Tree, scan, reset and tie cells were estimated at 3,500 against 6,000 to 8,000 under the fanout limit of 8.
     - Medium
     - Overhead estimated at 7,000 cells. ``TILES_PER_ROW`` is set from the trial synthesis to come nearest 31,000 placed cells.
     - Trial synthesis and placement record in runs/
   * - DR-8
     - With ``sts_tready`` low for one line, a 30-word FIFO dropped about 30 words with no trace.
     - Medium
     - The FIFO holds 2T + 2 words, every record of one tile row and the frame record, and the longest tolerated low time is stated. A drop sets a lost flag and raises ``fault``.
     - Run ``backpressure``: low across one tile row (no loss) and across several (lost flag and fault)
   * - DR-9
     - Replicated borders average a neighbour of another colour into border pixels, which a main pipe that keeps the colour phase would not match.
     - Question
     - No change, because the requirements fix replicated borders. The integration notes ask the main pipe's owner to confirm the rule.
     - Model tests and run ``borders``: errors on all four edges and corners
   * - DR-10
     - The plan quoted SRAM hold times of 0.85 and 0.6 ns, where the slow Liberty gives 1.03 to 1.38 ns on data and address.
     - Low
     - The plan quotes the Liberty figures. Registers at the macro and an early SRAM clock cover them.
     - Hold at all three corners in the sign-off run of release-1 (Release-1 record, section 4)
   * - RC-1
     - A main pipe with a latency of one line + 40 cycles and horizontal blanking made the prefetch wait for the next raw line near each line end, which the plan raised as a false underrun.
     - High
     - The prefetch pipe may hold empty positions and squeezes them out as raw words arrive. Underrun is raised only when a beat finds the head empty. Line-start registers give word 0, so lines need no extra read.
     - Run ``hblank``: latency of one line + 40 cycles with 690 cycles of blanking on both taps and raw stalls at line starts
   * - RC-2
     - A reset released inside a configuration packet either faulted on the tail's length or lost the next good packet.
     - Medium
     - After reset the first configuration beat starts a packet, and shorter packets are discarded without a fault until one packet of the expected length has ended.
     - Run ``config``: reset released in the middle of a packet

   * - ECO-1
     - The release 1.1 plan rerouted only the changed nets, but release 1.0's partial reroutes read back 306,191 violations, so its timing ECO stage removes the wires of all signal nets.
     - High
     - The ECO routes the changed nets with every other wire in place and never extracts in the routing session. Extraction, repair and routing are three sessions a round.
     - Run eco-route-1.0 (two rounds on release 1.0's database) and run eco1-a (release 1.1 record, sections 3 and 4): router violations by pass, nets rerouted, and the nets-rerouted goal of the ECO level, passed again in run release-1.1 (section 6)
   * - ECO-2
     - Copied by register fan-in, the bucket comparison (about 200 gates) would be duplicated beside the old one.
     - Medium
     - The patch taps existing nets that a proof shows equal, and copies only gates that have no equal. The cells added are counted on the resynthesized netlist first.
     - Run eco1-a: 13 taps and the 78 changed endpoints proved with z3, 11 gates and 3 registers added against 532 gates in the changed cones; equivalence and the cells-added goal of the ECO level
   * - ECO-3
     - The sweep removes the old frame-record select gates, and placement moves resized cells, so a frozen placement check fails on cells that the except list does not name.
     - Medium
     - The ECO stages record every cell that they add, remove or resize, a script of the ECO writes the except list from those records, and every other cell is locked while cells are placed (release 1.1, commit d1e18b6).
     - The frozen check of the ECO level in runs eco1-a and release-1.1
   * - ECO-4
     - Clearing the frame bits on every offer lost a gross cause of the last beat (cleared by the last tile record) and the causes of a dropped frame record.
     - Medium
     - The bits clear only when a frame record enters the FIFO, and a dropped frame record's causes stay for the next one (interface specification, section 7.3).
     - Runs ``errors,frame_bits`` (gross on the last beat) and ``backpressure,fifo_collision,frame_drops`` (dropped frame record) of the bench, and the model tests of ``tests/test_frame_bits.py`` (run fold-a on the head)
   * - ECO-5
     - After an underrun every record is unspecified, so no test could show a frame bit for causes 2 to 7.
     - Low
     - Frame bits only for gross, bucket and status overflow, in word 1 [18:16].
     - Mutants of the ECO level (30 of 30 and 20 of 20 caught in runs eco1-ci and release-1.1)
   * - R2-1
     - A tree that just meets 12.0 mW leaves 38.8 mW, over the 38.0 mW goal, with gating optional, and slower leaf edges add register power.
     - High
     - Both goals stay. Gating makes up what the tree does not save. The baseline splits the power by cause before any change.
     - Run power-1.1 (baseline split). Tree trials at the clock-tree and global-route stages with the workload's activity (tree-0 to tree-9). Gating of 142 of the 149 candidates (design plan, section 5.2; run gate-a). Sign-off power of the release run: 31.594 mW, clock network 5.504 mW (run release-2.0e; the tree alone gave 32.721 and 6.045 mW in run release-2.0a)
   * - R2-2
     - Clusters sized by slew alone break the fanout limit of 8 at every leaf.
     - High
     - Every clock net of the tree has at most 8 loads. The saving comes from buffer sizes, the levels above the leaves, the gate sub-trees and the SRAM trunk.
     - ``flow/clock_tree.tcl`` groups at most 8 loads per buffer. Electrical check (fanout) of runs release-2.0a and release-2.0e
   * - R2-3
     - A leaf sized to exactly 150 ps at typical reaches about 210 ps at slow, with no margin.
     - Low
     - Leaves and buffer distance are sized for 110 ps at typical. The clock-tree stage fails above 120 ps at typical and reports the slow corner's slews.
     - ``flow/clock_typical.tcl`` (seen failing at a 50 ps limit), the clock check of runs release-2.0a and release-2.0e (103 ps at typical), the tree record
   * - R2-4
     - A wide pending row could let a bench failure land unseen.
     - Medium
     - The locked row only allows listing. The project's own rows name each miss under its own key, and the bench, coverage and mutants pass at every landing.
     - ``signoff run --only lock,design,bench,coverage,mutants`` in CI at every landing (run fold-a on the fold, run gate-a on the gating); ``signoff/pending`` empty at the release run
   * - R2-5
     - The locked bench reads ``tests/cases/vectors``, so the lock check fails until the fold lands.
     - Low
     - None to the order. The first landing of the re-spin carries the fold.
     - Run fold-a: lock, design, bench, coverage and mutants pass on commit fbf86d8
   * - R2-6
     - The plan described the tree from run route-1, not from the signed-off database.
     - Low
     - The baseline takes its tree figures from release 1.1's signed-off database.
     - Run power-1.1 (record "Release 1.1: where the clock power goes", section 8)
   * - R2-7
     - The longest unbuffered clock wire depends on capacitance, drive and slew as well as resistance.
     - Low
     - The buffer distance is derived from all four.
     - ``scripts/clock_buffers.py`` and design plan, section 5.1: 440 um for ``sg13g2_buf_8`` at 110 ps typical
   * - R3-1
     - At a frame start, priming reads the word of beats 8 and 9 of line 1 in the cycle after beat 8 is written. Beat 9 is then written, and the next position takes beat 9 from the read register with no access, so it gets the slot's previous line and the tag check raises ``fault`` on a clean stream. A one-cycle gap on the raw tap inside a line does the same. A read register loaded on the next advance would also rely on ``A_DOUT`` holding through the writes during a stall.
     - High
     - The read register loads in the cycle after each read and holds. A write that lands in the slot and word that a read register holds updates that half, and beats still in the half-word register or the write queue are forwarded, both matched by slot and word address (design plan, sections 8.3 and 8.5).
     - Comparison test of the base against the derivative (``tests/compare``): priming at leads of 11 to 16 cycles, one-cycle raw gaps and the lead at its minimum all equal, and with the read register's update removed they fail on ``fault`` in cycles 98 and 108. The locked bench's clean and stall runs on the derivative (run rtl-1p-a). Derivative test plan, sections 2 and 3
   * - R3-2
     - A reduced frame of 2\ *m* + 1 beats per line with both taps at full rate: the last word of a line meets a read and waits, the lone last beat meets the next read, and the next line's first word is ready while the lone beat still waits, so one pending register and a one-cycle bound both fail. Near the minimum lead, both reads around the prefetch's line change can hit the slot being written.
     - Medium
     - A write queue of two entries with forwarding from both, a separate address and data select for each macro, and assertions that a write never waits more than three cycles and that the queue never overflows (design plan, sections 8.4 and 8.6).
     - Comparison test with lines of 17, 19, 23 and 33 words at full rate on both taps (longest wait 3 cycles, both entries held in up to 173 cycles). The queue assertions in every bench, comparison and unit run, each seen failing once on a broken copy (``tests/linebuf_1p``). Derivative test plan, sections 3 and 4
   * - R3-3
     - The main tap stalls until the raw side passes the maximum lead. The base reads the overwritten word, while a derivative that forwards only beats counted as written by the underrun test reads the old word from the macro. ``fault`` rises in both, but later records differ.
     - Low
     - Forwarding matches by slot and word address, so the derivative returns what the base's macro holds. Equality is claimed for every input within the stream timing rules. After an overrun, ``fault`` and its cause are equal and the records left unspecified may differ.
     - Overrun case of the comparison test (rule 3 broken on 7 lines): ``fault`` and the overrun cause equal, and in this run every port too. Derivative test plan, section 3

3 Open points
=============

No finding is open in the specification. Coverage is recorded in the
testbench plan, and the runs that have not passed yet are listed in
``signoff/pending``.
