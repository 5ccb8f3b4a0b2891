Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan and who worked concrete cases through it. Each row
below gives the failing case, its severity, the fix that the specification now
carries (or the reason for none), the test or run that covers it, and its
state. "Open" means the covering test or run does not exist yet or has not
passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - 1
     - Credit counters that reset to four let 16 beats in while the
       partitions are still in reset or writing their SRAMs, and a beat that
       lands in a register held in reset is lost with its credit. Counters
       that reset to zero deadlock, because credits only return for beats
       taken.
     - high
     - Counters reset to zero. Each partition pulses ``link_credit`` four
       times when its SRAM initialization ends, and ``cube_ready`` stays low
       until all four links hold credit.
     - Top bench, run ``test=workload``: a beat is offered in every cycle
       from reset release and none is taken before the last partition is
       ready.
     - closed
   * - 2
     - The top reaches the vertical arm only through the 50 um foot of Cv.
       About 390 signals need 150 to 170% of its vertical tracks.
     - high
     - Top region Tf at the foot of the vertical arm holds the stations of
       P2 and P3 and the zone stream register. Cv carries only the buses of
       P3 (55%) and Ch the west-edge bus (61%).
     - Bus plan with track counts per channel, and a global route of the top
       with no overflow in Tf, Ch and Cv. The bus plan gives the track
       counts on the top of record 013 (Ch 64%, Cv 56%, Tf 28% at the worst
       cut). Both global routes of that top end with no overflow, and the
       record holds the congestion map estimated from the router's guides,
       with no edge over its tracks.
     - closed
   * - 3
     - A fixed step on a 12-bit basis stops the tracker in weak cells. A cell
       30 dB below the strongest, 0.5 rad off, moves less than half an LSB per
       update and never converges.
     - high
     - The step is normalized by the window energy, and the lane keeps six
       guard bits on each basis element, rounded to 12 bits at write-back.
     - Model tracker test over 40 dB of clutter power, and the top bench's
       ``test=history`` run, checked against the model at 30 dB from the
       third frame.
     - closed
   * - 4
     - The power history is written every frame and never read, so two SRAMs
       per partition serve nothing.
     - medium
     - The result word carries the 8-frame mean and the frame power. The map
       and the zone sums use the mean.
     - Top bench ``test=history``: nine frames, including the wrap of the
       history.
     - closed
   * - 5
     - With ``zone_ready`` low across a frame end, the next frame's results
       are added into sums still waiting to be sent.
     - medium
     - Two banks of zone sums. With no free bank, ``cube_ready`` is held low
       at the next frame's first beat.
     - Top bench ``test=history`` holds ``zone_ready`` low across two frame
       ends.
     - closed
   * - 6
     - Without a phase reference between ``clk`` and ``axi_clk``, a one-cycle
       pulse can fall between ``axi_clk`` edges and a request seen for two
       ``clk`` cycles acts twice. An asynchronous clear can be caught half
       done by the other domain.
     - medium
     - A toggle register on ``axi_clk`` marks the shared edge. Signals to
       ``axi_clk`` are held two ``clk`` cycles, each request acts once,
       crossing registers clear synchronously, and each domain's reset state
       reaches the other through a synchronizer.
     - Top bench: write-1-to-clear racing a status set (``test=history``),
       each reset alone in every cycle of an AXI4-Lite transfer and an access
       in the first cycle after each reset (``test=bus``).
     - closed
   * - 7
     - After a core reset in mid-stream the zone stream cannot be realigned,
       because its words carry no zone index or frame marker.
     - medium
     - Each zone word carries its zone index and a 2-bit frame count. A core
       reset cuts the stream and the next frame starts at zone 0.
     - Top bench ``test=bus``: core reset after word 8, then the next frame's
       words.
     - closed
   * - 8
     - In shift mode a shifted zero in the reset synchronizers clears every
       top flip-flop and the chains lose their load.
     - medium
     - The reset wrapper passes the reset port straight through in
       ``test_mode``, held at 1 by case analysis in the shift constraints.
     - Scan shift simulation through every chain of both levels on the routed
       netlists (``make scan``).
     - closed
   * - 9
     - At 1.30 mm2 the partition cannot hold the lane registers at 62%
       utilization with its SRAMs.
     - medium
     - The outline is set from the first synthesis, with utilization defined
       as cells and macros over the core at global placement.
     - First synthesis cell count in the run records, and the floorplan
       check's utilization figure for each level.
     - closed
   * - 10
     - The two top SRAMs do not fit side by side in T, and an SRAM along T's
       south edge blocks the links of P0 and P1 if the partition pins sit at
       the south end.
     - medium
     - Partition pins at the north end of the east edge (P2 and P3 mirrored
       about the x axis). Presence map along T's south edge, zone table above
       it, both with pins facing north.
     - Top floorplan picture and a placement run without SRAM pin-access
       faults or overflow. Run records 009, 010 and 013 hold the layout
       picture. On the top of record 013 both global routes end with no
       overflow on any layer, the detailed route ends with no violation, and
       sign-off's routing check (every net routed, no open or short) passes,
       so every pin of both SRAMs is reached. Record 009 had one Metal2
       track over at T's north-west corner, far from both SRAMs, which
       record 010 cleared.
     - closed
   * - 11
     - 147 pins at the 50 um mouth of Ch exceed the pin placer's default
       spacing.
     - medium
     - Pins one track apart on Metal3 and Metal5, and no rows or straps in
       Ch.
     - Pin placement items of the floorplan check.
     - closed
   * - 12
     - The SRAM read path has about 0.6 ns, and ``A_DOUT`` (64 fF limit)
       cannot reach a register in the lane area.
     - medium
     - A 64-bit read register at each SRAM's pin edge, loaded through a
       clock gate.
     - Slow-corner timing after routing, and the electrical check on the
       ``A_DOUT`` nets.
     - closed
   * - 13
     - Every zone code is a seat, so a cell outside the seats adds to some
       seat's sum.
     - medium
     - None in hardware, because the zone table is the customer's. A zone
       enable register keeps a zone for such cells out of ``zone_irq``.
     - Top bench ``test=history``: a disabled zone streams its sum but never
       raises ``zone_irq``.
     - closed
   * - 14
     - At three lanes the frame takes 180,224 cycles, 3% over the formula of
       the requirements, since the last of 22 rounds holds one group.
     - medium
     - The specification states the frame time for each lane count. The
       released lane count follows the first synthesis.
     - Throughput figure of the bench's workload run at the released lane
       count.
     - closed
   * - 15
     - No fault found in the frame arithmetic, beat and credit rates, the
       32-cycle loop spacing, basis SRAM traffic, SRAM hold, one-station wire
       runs or the IR split.
     - none
     - none
     - none
     - closed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - 16
     - A step scaled by the leading one of ``abs(p)`` gives most weight to the
       windows that match the basis least. A seat return of 100 with a limb
       sweeping through one window (w = 70, 50, 30, 10, -10, -30, -50, -67)
       turns a flat basis by 65 degrees, and the next seat-only window passes
       82% of the seat's power as motion.
     - high
     - The step is normalized by the window energy ``E`` instead, so a step
       never exceeds ``2^(1-m)`` of the basis.
     - Model tracker test of this window (a turn of 1 mrad at step 2), and the
       lane unit test against the model.
     - closed
   * - 17
     - Results carry no cell number, and with two lanes a pause of the cube
       stream before a round's last beats lets lane 0 finish both its slots
       before lane 1, so a top that counts in beat order swaps two cells.
     - high
     - Each partition sends its results in beat order (round, slot, lane)
       and holds a result that is ready early.
     - Partition bench ``test=pause`` and top bench ``test=history`` with
       pauses between the last beats of a round.
     - closed
   * - 18
     - A core reset in the middle of a frame leaves the rest of that frame's
       beats without a defined treatment. A distributor that starts from its
       reset state sends them to the wrong partitions.
     - medium
     - After a core reset the cube port accepts and discards beats until one
       has ``cube_first``.
     - Top bench ``test=bus`` with a front end that carries on with its frame
       through the reset.
     - closed
   * - 19
     - The presence map's width keeps the top well below 62% utilization. The
       top's own area in the first-cut L is about 1.12 mm2 against about
       0.56 mm2 of cells and SRAMs, and T cannot be narrower than the
       784 um presence map.
     - medium
     - The partition outline and the L are derived from the first synthesis
       of both levels, with lower and wider partitions considered, so that
       the bottom arm loses height rather than T losing width.
     - First synthesis of both levels and the floorplan check's utilization
       figure for the top. Run records 001 and 002 hold the first
       syntheses of the partition and the top, and 008 the frozen figures.
       The partition's lower and wider shape was chosen from two trial
       outlines (Floorplan, Partition). On the top of record 013 the check
       gives 34.6% placed and 33.0% at global placement. The Floorplan
       document (Top level, Utilization) works out the top's own and the
       whole L's utilization with T in the bottom arm, stacked on P1, or as
       a strip between P1 and P2. The whole L is at about 59%, and no
       arrangement brings the top to 62% with about 6,500 cells. Only that
       62% at the top stays open, listed in ``signoff/pending`` with its
       cause.
     - open

Review of the release 1.2 changes
---------------------------------

The changes for release 1.2 touched the clocking plan, the clock gating and
the top's port budgets, so they were reviewed in the same way: a reader who
had no part in them worked cases through the gated registers' schedules, scan
shift through the new gates and the reordered chains, the SRAM clock advance
and the scan port budget. The gated registers, their resets, the link input
gate and scan shift gave no failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - 20
     - The integration notes still gave the scan ports 2.6 ns of the SoC's
       budget after the top's constraints had gone to 2.2 ns. An SoC built to
       2.6 ns misses setup into the partitions by about 0.24 ns.
     - medium
     - The integration notes give 2.2 ns with its reason.
     - Top sign-off timing at 2.2 ns (run record 018).
     - closed
   * - 21
     - The clock tree script and the floorplan document said the SRAMs'
       0.45 ns advance saves as much hold delay, but hold is repaired at the
       fast corner, where the advance is 0.2 to 0.3 ns. At the slow corner an
       SRAM data input kept only +0.065 ns of hold, and the ECO stage timed
       hold at the fast corner alone.
     - low
     - The documents give the advance at both corners, and the ECO stage
       reports and repairs hold at the slow corner too.
     - Repair report's SRAM clock table, the ECO report's slow-corner rows,
       sign-off hold at the slow corner (run record 018).
     - closed
   * - 22
     - Final timing is read before metal fill, as sign-off reads the layout.
       The flow's own extraction of the filled partition read the worst path
       0.19 ns below sign-off's figure, and no report kept that figure.
     - low
     - The run record keeps the filled layout's figure beside sign-off's, and
       the README lists the disagreement as a known weakness.
     - Run record 016.
     - closed

Review of the link restart
--------------------------

The link restart changes the partition's function after release 1.2, as a
patch on release 1.2's RTL (``eco/link_restart.patch``) that a metal-only
ECO wires from spare cells. The patch was worked through against the RTL
for a first beat in every phase of a chirp pair, in every state of the
buffer, the lane and the memory sequencer, for whole frames, and for the
credits around a reload. The merged credit of row 26 lies outside the
change, which leaves it as it is.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - 23
     - A first beat at a partition's own port in the middle of a chirp pair
       leaves the lane's step position where the cut left it, while the
       router starts again at slot 0. The lane then steps the new frame's
       beats into the wrong cells until the partition is reset. At 16
       chirps, after cuts at 17, 22, 11 and 24 beats, a frame cut after 31
       beats (three beats of group 0's last pair) sends one result instead
       of two, and that result is wrong (``0031009c`` against the model's
       ``0027004d``). The top never cuts a frame, so only a partition driven
       at its own port sees this.
     - medium
     - When a first beat reaches the lane, the lane goes back to step 0 and
       drops the steps of the cut pair that have not run. The last two
       steps of a pair whose four beats were all taken still run, as at
       every frame start.
     - ``make restart-test`` (cuts with 0, 1, 2 and 3 beats of a pair taken,
       in round 0 and in later rounds), and the partition bench's
       ``test=restart`` run in the ECO's sign-off configuration.
       ``make restart-test-bad`` fails on release 1.2's RTL with the
       result above.
     - closed
   * - 24
     - At one lane the memory sequencer counts groups and slots on its own
       and never sees ``link_first``. After a cut in a later round it stays
       in the cut frame's round, so it visits the new frame's cells under
       the wrong group, and a cut inside a group's last pair, where only
       some slots finish, rotates the result order for good. The lanes also
       keep the bases that the cut frame's updates left in their registers,
       so even a cut in round 0 starts the new frame from the wrong bases.
       Realigning the lane alone mends neither.
     - medium
     - The router raises ``reload_bases`` with the first beat of the new
       frame's chirp pair 1. The sequencer returns to ``LOAD`` with its item
       and round counts at zero, loads round 0's bases from the SRAMs
       again, and goes on to ``RUN`` without sending credits. The lanes drop
       any finished flag on the same signal. The frame slot stays, so the
       new frame writes the cut frame's slot again.
     - ``make restart-test``: cuts in rounds 3 to 13, at a group boundary
       and in group 63's last pair, two whole frames after them, every
       result checked against the model. The partition bench's
       ``test=restart`` run does the same in short.
     - closed
   * - 25
     - No fault found for whole frames, whose reload loads the bases that
       the lanes already hold (the tests that ``make eco-tests`` runs pass
       unchanged on the patched RTL), a step due in the cycle of the first beat, an
       update or a visit in flight at the cut or at the reload, the first
       frame after reset, frames cut within their first four beats, and
       the credits, which the reload never sends again.
     - none
     - none
     - ``make eco-tests`` on the patched RTL.
     - closed
   * - 26
     - A partition sends its four initial credits in four cycles in a row.
       A beat sent to it in the cycle of the first of them leaves the buffer
       in the cycle of the fourth, the two pulses merge, and the link holds
       one credit less for good.
     - low
     - None in hardware. The top's round trip of 6 cycles brings its first
       beat to a partition after the fourth credit, and the interface
       document (Partition links) asks anything else that drives a
       partition's port to wait for all four.
     - The latency simulation sees four credits at every partition before
       its first beat. The partition bench and the restart test wait for
       all four before their first beat.
     - closed
