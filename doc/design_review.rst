===================
Design review
===================

The plan was reviewed against the requirements before design work began.
Each case below was worked through the plan until it failed, the plan was
changed, and the fix stands in the specification. Cases R1 to R13 came from
the review of the plan. Cases R14 to R19 were found later by reading the
plan against its own rules, and were handled in the same way. Case R20 was
found in the raster run on the first RTL and is fixed in release 1.1, with
the cases of the review after release 1.0 (below). Cases R26 to R33 came
from the review of release 1.2's plan and RTL.

Testbench runs are named as the testbench names them: smoke, random,
workload, peak, latency, raster, resets, limits, mbist, mbist_fault, frames,
hazards, start_rates and bank_bursts. The last two run after peak in its
entry of the sign-off run list, which takes twelve entries at most. Unit
benches are named by their file in tests/unit. Every run and unit bench
named below exists and contains the check described, except
those marked pending, which are planned and not yet in the repository. The
checks of netlists and layouts named below (gate-level shift and MBIST
simulation, timing by mode, global route, static IR and the clock-domain
crossing check) ran on the routed levels of the whole sign-off runs listed in
runs/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A 1:1 raster line of 1,920 pixels at RUN 8 with whole-tile fills
       needs 8,640 beats against 3,439 cycles, which holds the block to
       29.6 Mpixel/s. At 7 subsamples a full frame needs about 0.98 beats
       per cycle even with perfect reuse.
     - Fills are row pairs of 4 beats with valid and pending bits per row
       pair, which takes the line to about 2,880 beats. The throughput
       target is the lanes' capacity with the footprints in cached tiles.
       Fill beats per pixel and the port-limited rates at 1:1 and 2.6:1 are
       reported beside it.
     - workload run (output_mpix_s, mean_subsamples) and raster run (beats per
       pixel and port-limited rate)
   * - R2
     - high
     - DESC_DEPTH 4 and RUN 8 with budgeted grids of mean 7: the dealer
       waits for lane 0's credits while the other lanes run dry, and the
       lanes are busy less than half the time.
     - A run also ends when its lane has no credit left.
     - cycle model over DESC_DEPTH 4 to 16 at RUN 8 and 31. Workload run at
       DESC_DEPTH 4 and RUN 8 (76.19 Mpixel/s), and limits run at RUN 31
   * - R3
     - medium
     - A pixel of the last column at u = 1919.5 reads column 1920, which is
       tile index 240 of the next tile row, eight rows lower. The last row
       reads past the frame.
     - The far column and row of each quad are clamped to the frame, and
       the rotation copies the edge word.
     - random and limits runs checked against the reference model, and an
       assertion in every run that fs_req_addr stays inside the frame
   * - R4
     - medium
     - 2x1 grids make lanes 0 and 1 send results of one reorder bank in the
       same cycle. With ready registered both ways a lane sends two results
       after ready falls, one is lost, and the commit pointer stops.
     - Result and fill request paths run on credits, with receiver buffers
       sized for the registered round trip.
     - random run with stretches of 2x1 grids, checking that every
       sequence number leaves the video port
   * - R5
     - high
     - With a wrapping last-user index, pixels 100 to 119 use one tile. At
       pixel 120 the other 15 slots, last used by pixels 90 to 99, compare
       as newer than the stepper, no slot is free and the lane deadlocks.
     - A released bit per slot, set by an equality test when the stepper
       finishes the slot's last user.
     - protocol model of the tile slots with a 3-bit index, and random run with
       more than one index period on one tile followed by new tiles
   * - R6
     - high
     - A core reset after 6 beats of a fill: after the release the rest of
       the old response is routed by the new request FIFO into another
       lane's slot, and every later response is misrouted.
     - The frame store is reset with rst_core_n, as the interface
       specification requires.
     - resets run, with a core reset at every beat position of a fill and
       the frame store model on the same reset, and unit bench
       ornel_fill_arbiter
   * - R7
     - high
     - Phase gates enabled by scan_en pass clk_test to every phase, so all
       flops shift on one edge. A ring counter of scan flops loads scan
       data. A ring counter left at a lane phase after capture shifts the
       lanes before the top. A registered scan_en reaches the lane a cycle
       late.
     - Phase gate test enables tied low. A ring counter of non-scan flops
       loaded with the top state at each clk_test edge with scan_en low.
       scan_en, test_mode, chain links and clk_lane cross the lane boundary
       unregistered.
     - unit benches ornel_phase_gen and ornel_pf_integration (phase order
       and the shift clock of every domain). Scan shift simulation through
       every chain (make gate-tests) and shift-mode hold timing at the fast
       corner in the whole sign-off runs (runs 19 and 20)
   * - R8
     - high
     - Reorder port B: DOUT is timed only from B_CLK on clk_vid, while MBIST
       reads through B_BIST_CLK on clk_core, so the read path is untimed and
       crosses clocks. An egress read can also fall beside a BIST_EN change.
     - In mbist mode port B's clocks and its capture register move to
       clk_core. Comparison is beside the SRAM, and BIST_EN changes only after a
       synchronized idle acknowledge and one idle cycle on each side.
     - mbist and mbist_fault runs on the RTL, and unit bench ornel_mbist_seq
       (port B switched only with the egress idle). The mbist run on both
       levels' final netlists and mbist-mode timing (runs 18 to 20)
   * - R9
     - high
     - The reorder SRAMs side by side in a 360 um spine leave 86 um, and the
       south end's 2,000 flops and the 460 nets that must pass need twice
       that.
     - The reorder SRAMs move to a south band under the lane stacks, out of
       the spine's cross-section.
     - floorplan check of macro places and orientation. The top's global
       route ends with no overflow and detailed routing with no violation
       (run 28)
   * - R10
     - medium
     - A lane of 820 x 1,540 um gives 36% utilization for about
       317,000 um2 of cells, against the required 53%.
     - Cache channel of about 40 um and a first-cut lane of 680 x 1,540 um.
       The final outline follows from the first synthesis.
     - floorplan check of utilization on the lane's final database, 52.8%
       in the 805.92 um outline (runs 17 and 29)
   * - R11
     - medium
     - A top grid of TopMetal2 alone is horizontal straps that reach
       neither most spine rows nor the south end, so the current flows
       through the lanes' TopMetal1, outside the lane's share of the drop.
     - A ring joining the taps, TopMetal1 straps in the spine, south band
       and edge margins, and TopMetal2 across the die.
     - static IR check at both levels under the peak and shift loads (make
       targets), and sign-off's IR at the workload power (runs 18 to 20)
   * - R12
     - medium
     - The latency table counted the SRAM's address sampling and read as
       one cycle, so one subsample takes 19 cycles, not 18.
     - Table corrected to 19 cycles, 2 within the requirement.
     - latency run (hit_latency_cycles, 19)
   * - R13
     - low
     - The normalizer table listed a weight sum of 9, which no grid gives.
     - Removed.
     - smoke and random runs, which reach every grid size and so every
       weight sum, checked against the reference model
   * - R14
     - high
     - Cached tiles are never invalidated between frames. A second frame at
       the same FRAME_BASE with new content hits on the first frame's tags
       and shows the old picture. After MBIST the banks hold March patterns
       under valid tags.
     - A descriptor with sof is not taken until the block has drained. The
       frame shadows then load, and cfg_invalidate clears every valid bit
       in every lane before the descriptor reaches a queue. A fill in
       flight at the pulse leaves its row pair invalid. The top pulses
       cfg_invalidate again when MBIST ends.
     - frames run, in which the frame store content changes between frames
       at the same FRAME_BASE, and mbist run, in which the footprints read
       before the test are read again after it. Unit bench
       ornel_lane_control (invalidate with fills in flight and under a
       backlog) and unit bench ornel_scheduler (frame start only on a
       drained block)
   * - R15
     - high
     - FRAME_SIZE written in mid-traffic reaches the lanes while they hold
       work. The prefetcher has claimed slots for tiles found with the old
       width, the stepper clamps with the new one and asks for tiles that
       no claim covers, and once every slot is claimed and unreleased the
       demand miss finds no slot and the lane stops.
     - FRAME_BASE and FRAME_SIZE reach the core through shadow registers
       that load only at a frame start, when the lanes are empty.
     - frames run, with FRAME_SIZE and FRAME_BASE written in mid-frame and
       every pixel checked against the old frame. Unit bench
       ornel_scheduler, which fails when the shadows change outside a frame
       start
   * - R16
     - medium
     - An asynchronous core reset that clears the clock divider while
       clk_axil is high cuts the high phase short, and the AXI master sees a
       runt clock pulse.
     - The divider has no asynchronous clear. A stop request synchronized
       to clk_core holds clk_axil low, and acts only while it is low.
     - resets run, which asserts rst_core_n at six phases spread over a
       clk_axil period and once in a high phase, and checks that every
       clk_axil high phase lasts 7.5 ns. Unit bench ornel_clock_divider
       (a core reset at every 0.25 ns of the clk_axil period, and short
       reset pulses)
   * - R17
     - medium
     - An asynchronous AXI reset clears BUDGET and RUN at a moment unrelated
       to clk_core, and the core, which reads them as synchronous paths,
       can capture a mix of old and new bits.
     - The register clear is synchronous, from rst_axil_n synchronized into
       clk_axil, so the values change only at clk_axil edges.
     - unit bench ornel_registers, which fails when BUDGET, RUN or the frame
       values change away from a clk_axil edge, the reset's clear
       included. The resets run applies an AXI reset alone in mid-traffic
       with RUN at 3 and checks every pixel and RUN's reset value, but a
       torn RUN would change no pixel, so the run alone cannot show the
       fault. The clock-domain crossing check passes on the routed top
       (run 19)
   * - R18
     - high
     - The prefetcher falls behind while it waits for a slot and reaches a
       pixel that the stepper has already finished. Its claim clears the
       slot's released bit, no later finish sets it again, and after enough
       such slots the lane deadlocks.
     - The prefetcher makes no claim for a pixel that the stepper has
       finished or finishes in that cycle, so the released bits stay set.
     - unit bench ornel_lane_control, which fails when a slot is claimed for
       a pixel that the stepper has finished, and random run with
       footprints of 3x3 tiles that need more slots than are free. Protocol
       model of the tile slots
   * - R19
     - high
     - The output FIFO rule "free entries at least the pixels in flight"
       lets the stepper start a fifth pixel with four entries free and four
       pixels in flight, so one result finds no entry and is lost.
     - The stepper starts a pixel only when the free entries exceed the
       pixels in flight.
     - unit bench ornel_lane_datapath, in which result credits are held so
       that exactly four results leave and the next pixel waits, and unit
       bench ornel_lane_control with a slow output FIFO. The output FIFO's
       overflow assertion runs in every testbench run, but no run of the
       top-level testbench fills a lane's output FIFO (listed in
       tb/pending)
   * - R20
     - medium
     - In a raster frame the lanes wait for fills, their queues stay full
       and credits return one at a time. The fix of R2 then ends almost
       every run for lack of credit, and runs of one to four pixels spread
       each tile over several lanes, which fetch the same row pairs. At
       DESC_DEPTH 8 the raster run measured 2.93 fill beats per pixel at
       1:1 (a port limit of 45.6 Mpixel/s) against the 1.5 of R1, and 9.0
       at 2.6:1. Of 5,302 pixels dealt, 1,989 runs held one pixel and 8
       held eight. At DESC_DEPTH 4 it measures 2.37 at 1:1 (56.2 Mpixel/s)
       and 9.14 at 2.6:1. With this dealer the cycle model gives 2.916 beats
       per pixel and 45.81 Mpixel/s at DESC_DEPTH 8 and a frame store
       latency of 8 cycles.
     - Fixed in release 1.1 (commit 8dec4c1), with R21 and R22. A run
       shorter than RUN ends for lack of credit only when another lane
       holds at least DESC_DEPTH - 2 credits, and the pixel otherwise waits
       in the sized stage for its own lane. DESC_DEPTH is 8. The raster run
       measures 1.500 beats per pixel at 1:1 and 3.699 at 2.6:1, and the
       cycle model gives 77.94 Mpixel/s at a frame store latency of 8
       cycles and 74.61 at 16, with the cached load unchanged at
       76.19 Mpixel/s. The testbench measured 73.98 Mpixel/s at 16 cycles,
       so the fill arbiter also joins requests for a row pair that another
       lane has issued (option (b), R24 and R25, commit 79a6689).
     - raster run: raster_mpix_s_1_to_1 at latencies of 8 and 16 cycles
       against 74.25 Mpixel/s, 8 lines at the 13.468 ns video period with
       no underrun, and 2.6:1 at no more than 9.14 beats per pixel. The
       cycle model's raster load (make cycle-model, make cycle-model-join)


Review after release 1.0
========================

The review after release 1.0 weighed two ways to fix R20: (a) the dealer
rule of R20, and (b) joining identical row-pair requests of several lanes in
the fill arbiter, so that one read serves every lane that asked for it.
Option (a) was taken first, with the changes of R21 to R23. With it the
testbench's 1:1 raster band ran at 73.98 Mpixel/s at a frame-store latency
of 16 cycles, below the video rate, because lines whose quads cross a row
pair need two beats a pixel. Option (b) was then taken as well, after the
fill messages model had been extended with joins and R24 and R25 planted in
it as faults. The cycle model gives 80.83 Mpixel/s at 16 cycles with joins.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R21
     - high
     - The dealer waits with pixel P in the sized stage while the ingress
       has already accepted pixel Q. If only the ingress advance is gated,
       P is lost. If the valid bit is held, the sized stage's data
       registers load Q, so Q is dealt twice and P never, the commit
       pointer stops at P, and after 512 pixels desc_ready stays low. The
       budget balance, the lane and the run count were also updated in
       every cycle with a valid input, so a waiting pixel would be charged
       once a cycle and its grid cut.
     - One deal-taken term. The sized stage loads only when it is empty or
       its pixel is dealt. The balance, lane, run count and credits change
       only on a deal. The new lane is chosen among the lanes that hold at
       least DESC_DEPTH - 2 credits.
     - unit bench ornel_scheduler_stall, which holds every lane's credits
       at zero for many cycles and checks the balance, the grids and the
       sequence numbers, and fails on a budget charged in every cycle of a
       wait (make unit-tests-fault). Workload and raster runs against the
       reference model. The cycle model's checks that every pixel is dealt once with
       the grid of the budget in pixel order, each shown failing on a
       planted fault (make cycle-model-faults)
   * - R22
     - high
     - The wait term would reach desc_ready through the ingress advance,
       from the four credit counters, the run counter and the RUN register,
       which sits at the north end of the spine about 3 mm from the
       descriptor pins. desc_ready has a 3.0 ns output budget, and desc_sof
       to desc_ready was already the top's worst path.
     - A registered stall of two entries, the sized stage and a skid entry,
       so that desc_ready depends on registers and desc_sof only. The cycle
       model was run again with it. The hit latency stays 19 cycles,
       because a pixel enters an empty sized stage directly.
     - func-mode timing of the top at the slow corner, with the desc_ready
       path reported (runs/r16_release_1_1.rst). Latency run
       (hit_latency_cycles). The cycle model's table (make cycle-model)
   * - R23
     - high
     - DESC_DEPTH 8 adds about 13% of standard-cell area to the lane, about
       375,900 um2 in synthesis against 333,200 um2, which would fill the
       lane outline of release 1.0 to about 59.5% against the 53% target.
     - The lane is cut again from its DESC_DEPTH 8 synthesis at 53%
       utilization, and the top outline is derived again with channels of
       at most 40 um. Scan chains stay under 600 flops.
     - utilization and channel checks on the final databases, and the
       chain check (runs/r15_release_1_1_outline.rst and
       runs/r16_release_1_1.rst)
   * - R24
     - high
     - Lane 1 holds requests for B (tile 3) and then A (tile 4). Lane 0's
       request for A is granted as entry E0 and lane 1's B as E1, and lane
       1's A joins E0. The beats of E0 then go into lane 1's B slot and
       those of E1 into its A slot, and both are marked valid with the
       wrong pixels.
     - A lane mask in the order queue, which a read enters at issue. A
       lane joins an entry only while no beat of the entry has left and the
       entry is younger than every entry whose mask holds the lane (commit
       79a6689).
     - fill messages model with joining (make model). Its planted faults
       fill_messages_join_older_entry, a join behind an older entry of the
       same lane, and fill_messages_join_started_read, a join after the
       read's first beat has left, each give an error trace (make
       model-faults). Unit bench ornel_fill_arbiter with joins behind an
       older read. Raster runs against the reference model
   * - R25
     - high
     - A join counted as an issue raises the outstanding count with no read
       behind it. After eight joins the arbiter issues nothing more, every
       lane waits for fills, and no frame start is taken again.
     - A take, one for each joining lane, is kept apart from an issue,
       which is a new read. The outstanding count counts reads only, and
       the keys are compared from the buffer heads, which the registered
       read pointers select from registers, beside the grant (commit
       79a6689).
     - fill messages model with joining (make model). Its planted fault
       fill_messages_join_counted_as_read, a join counted as outstanding,
       ends in a deadlock (make model-faults). Unit bench
       ornel_fill_arbiter with more than eight joins in a row


Review of release 1.2
=====================

Before the RTL of release 1.2 was frozen, one reviewer new to the design read
the plan (specification, Area recovery) and the RTL that it changes, and ran
the top-level testbench runs, the unit benches of the changed units, the cycle
model with and without joins, synthesis of both releases, and the lane
through placement, clock tree and its scan-shift test. The review looked for
faults in ordinary operation, at limits, on errors, at mode changes (MBIST,
scan, reset, cfg_invalidate during fills) and against the budgets, and was to
stop at five serious faults. It found none. It found the eight minor faults
below, in the documents and the evidence they give, and none changes a
pixel. It did not look at routed or sign-off timing, IR drop, antennas, the
top's layout or the gate-level benches.

Checked and found sound: the normalizer's reciprocal identities, rounding
and widths (``ornel_norm_tb``); that weight sums other than powers of two
come only from grids of four or more subsamples, so such pixels reach the
normalizer at least four cycles apart and never meet in its stages; the
bilinear stage's word selection, field alignment and signs; that every new
clock gate's enable equals the hold condition it replaces, in reset and in
scan; the fill routing's stale marking against cfg_invalidate; the one-bit
expected value against March C-'s data; and the output FIFO rule, whose
count does not depend on the pipeline's length. A lane-level comparison of
release 1.1 and 1.2 on the same descriptor streams, with mixed grids, random
fill latency and result credits held back to fill the FIFO, gave identical
results over three seeds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R26
     - medium
     - The plan quoted the cycle model without joined reads and called the
       rates unchanged. With joins, as built, the 1:1 raster load falls from
       80.83 to 79.62 Mpixel/s at a frame-store latency of 16 cycles, and
       the testbench's raster run from 77.37 to 76.30, so the margin over
       74.25 Mpixel/s at 16 cycles falls from 3.12 to 2.05 Mpixel/s.
     - The plan and the interface document quote the joined figures and
       the testbench's raster run at the new offset.
     - raster run: raster_mpix_s_1_to_1 at latencies of 8 and 16 cycles
       against 74.25 Mpixel/s. make cycle-model-join
   * - R27
     - low
     - A lane fed only with 1x1 or 2x1 pixels starts 0.333 pixels a cycle
       (0.364 in release 1.1) and with 3x1 pixels 0.308 (0.333), because a
       single subsample is counted in flight for ten cycles instead of
       nine. The specification still said that three subsamples were not
       slowed.
     - The specification (Lane queue and stepper) and the integration notes
       give the new rates. It is no budget: four lanes still start over 160
       Mpixel/s of such pixels.
     - start_rates run: one lane 0.3333, 0.3333, 0.3077 and 0.2500 a cycle
       for 1x1, 2x1, 3x1 and 2x2 pixels, four lanes 1.0000 a cycle (the
       descriptor port's rate, 133.3 Mpixel/s) for 1x1 to 3x1, each within
       1% of the specification's figure (commit 1fd18f8)
   * - R28
     - low
     - The Test section counted 24 clock gates in a lane and named the bank
       write register's gate, which is gone. The lane has 67.
     - The count and the list are corrected.
     - the lane's synthesis cell report
   * - R29
     - low
     - The plan named a unit equivalence check that was not yet in the
       repository, and a lane setup slack that no run record held.
     - make unit-equivalence, and the run records of release 1.2
     - make unit-equivalence, runs/r18_release_1_2_area.rst
   * - R30
     - low
     - The locked die-area goals are those of release 1.1 (1,322,500 and
       7,313,800 um2), so sign-off would pass a lane of 1.3 mm2 against the
       release's target of 1.20 mm2.
     - The floorplan check holds each level's die area to the release's
       target, 1,200,000 um2 for the lane and 6,800,000 um2 for the top.
     - make check-floorplan (a lane outline widened by 5% fails it)
   * - R31
     - low
     - The integration notes placed 858.72 um lanes in a 2,157.44 um die,
       and the specification's outlines, floorplan and budgets kept the
       sizes of release 1.1.
     - The documents take the outlines and sizes of the release run.
     - the release run's records
   * - R32
     - low
     - The plan said that a row pair still turns valid one cycle after its
       last write, as before. In release 1.1 the valid bit was set at the
       edge of the last write; now the write comes one edge earlier and the
       valid bit at the same edge as before.
     - The wording is corrected. The valid bit never comes before the write.
     - ornel_lane_control_tb (every bank write)
   * - R33
     - low
     - Placement puts the fill input register beside the banks, so the
       128 fill data wires cross the lane inside the 3.0 ns budget from the
       lane pin to that register, and hold into the memories was -0.476 ns
       before repair.
     - None needed if the routed lane meets its port budgets and hold: the
       lane's hold margin into the memories is 120 ps.
     - sign-off slack of the lane: setup +0.515 ns, hold +0.050 ns
       (runs/r18_release_1_2_area.rst)


Review of release 1.4
=====================

Release 1.4 adds the software clear of the video underrun count and the ID
revision 0x01 as an ECO of the routed 1.3 top (eco/README.rst). Its review
read the requirements (README.rst, doc/interface.rst, doc/specification.rst),
the ECO plan with its RTL and constraint patches, the RTL files that the
patches change, the record of the 1.3 floorplan changes
(runs/r22_lane_overflow.rst) and the floorplan scripts of both levels with
their last three commits (the lane's inner strip mirrored MXR90, the lane's
rail via stacks two cuts wide, and the top's south ports between the reorder
memories). The testbench was not read, and the earlier cases above were
read only for their format, after the cases below had been worked out.

No layout, synthesis, timing or sign-off tool was run. Two cases (R35 and
R36) were confirmed by a small simulation outside the repository: the patched
ornel_registers and ornel_egress with their synchronizers, a behavioural
clock gate, 15 ns for clk_axil, a one-pixel frame whose sink then keeps
vid_ready high, so that the count rises by one every clk_vid cycle, and
reset synchronizers modelled as in ornel_reset_sync. It has no metastability
model. Each bit of the Gray count was given its own delay (0, 2.4, 4.8 or
7.2 ns) where the case needs it, which the 7.5 ns bound of the crossing
allows.

Not checked: the 1.3 netlist and database themselves (how the count
register and the read data register take their enables, the fanout of the
nets that the ECO joins, free sites near the egress and the register block,
the wire length of the crossings), gate-level behaviour of the hand-built
cells, the sign-off configuration of the ECO, the kit's documentation of the
SRAM macro's orientations, electromigration per via and dynamic drop, and
the hand-off views.

Checked and found sound: the write decode takes the held index, data and
strobes at the response transfer, and they cannot change before it, because
awready and wready stay low from their transfers until then. Writes with
wdata[0] or wstrb[0] low, either order of the address and data transfers, a
response held off by bready, a clear at a saturated count and a clear with
the sink stalled all behave as the interface states. With every reset
high, the four-phase handshake does not depend on the ratio of the two
clocks. A reset of the video side alone (rst_vid_n, or rst_core_n through
the read side's copy) at any step of the handshake either leaves the
acknowledge to be raised again for a request that is still high, on a
count that is already 0 and not counting, or lets the register block see
the handshake idle. After a video reset a clear that does not wait behind
another acts at the third clk_vid edge after the release of the synchronized
reset, and the first sof pixel can pop at the seventh at the earliest, so
that clear acts on no counted underrun.
The acknowledge synchronizer without a reset is known before it is used:
the AXI reset clears clear_req_q and clear_pend_q at the first clk_axil edge
after clk_axil starts, with no clear written yet they stay 0 whatever the
synchronizer holds, and clear_ack_q is reset asynchronously by either video-side
reset, so in the power-up orders that assert the resets together or one
after another no X reaches clear_req_q or clear_pend_q. The test-mode
bypass gives every new register rst_core_n, as for the registers around
them. MBIST mode changes neither clock of the handshake. A clear that finds
the handshake idle is visible to a read at the seventh clk_axil edge after
its response at the latest, even with both crossings at their 7.5 ns bound
(7.5 + 3 x 13.468 ns to the count's edge, 7.5 ns more to the first stage
before the fourth clk_axil edge, or the fifth within the resolution window),
so the bound of eight cycles holds. The plan's cell table adds up to 62
cells. The chains stay within 600 flops and within 5% with four and three
flops added (518 to 525). The mirrored inner strip gives every shared bank
net the same length to both banks, and the south ports now lie beside the
spine logic that takes them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R34
     - high
     - The register block lies at the north end of the spine and the egress
       at the south end, so the request (clear_req_q to u_clear_sync) and
       the acknowledge (clear_ack_q to u_clear_ack_sync) are each a single
       net of about 3 mm, beside the Gray count that 1.3's repair buffered.
       The plan adds no repeater and no antenna diode, and each net is
       driven by one scan flop. A wire of that length on the thin metals
       holds roughly 0.6 pF (an estimate, not an extraction), so the
       transition and capacitance limits and the antenna ratio at the
       synchronizer's input are likely to fail, and the repair that they
       need takes the ECO past its goals of 70 cells and 150 nets.
     - Taken another way: the count registers lie beside the AXI
       synchronizer at the north edge, not in the egress, so the video
       side of the handshake is placed beside them. The request net is
       522 um and the acknowledge 565 um, each from one scan flop, and no
       repeater is needed. The clear wins over an underrun in its own
       cycle, so no signal comes from the egress at the south edge.
     - ECO sign-off (electrical, antenna, slack, 63 cells, 147 nets), runs
       77 and 84
   * - R35
     - medium
     - An AXI reset alone while the video side has sampled a request
       leaves an acknowledge in flight that the cleared register block
       cannot see. A clear written as soon as the port accepts it raises a
       new request, the old acknowledge then arrives and drops it one
       clk_axil cycle (15 ns) later, and the register block counts its
       clear as done. With clk_vid slower than 15 ns no clk_vid edge may
       fall in that cycle and the clear is lost. In the simulation, with a
       1 ns AXI reset pulse 0 to 58.5 ns after a clear's response and a
       clear at once after the release, 2 or 3 of 40 clears were lost at
       20 ns and 6 to 9 of 40 at 37.037 ns (27 MHz), over three clock
       phases. At 13.468 ns none was lost, but in 5 to 8 of the 40 offsets
       the new request lasted one clk_axil cycle, 1.53 ns longer than the
       video period. The interface's promise for the first clear after an
       AXI reset does not hold in general.
     - Reset the video side of the handshake (u_clear_sync and
       clear_ack_q) also from the synchronized AXI reset, through a reset
       synchronizer in clk_vid that asserts at once, and clear clear_req_q
       with the same assertion. No acknowledge then survives an AXI reset
       and the next request is paired with its own. The specification's
       reset table changes to say that a clear in flight at an AXI reset
       is dropped unless it has acted. Otherwise state a minimum clk_vid
       frequency and hold new requests for a fixed time after an AXI
       reset.
     - underrun_clear run (AXI reset at each step, clear at the first
       accepted cycle after the release, at 13.468 ns), its planted
       faults request_kept, waiting_kept and ack_sync_reset
       (``make eco-bench-faults``). The interface now asks rst_axil_n to
       stay low for four clk_axil cycles, which puts the first new request
       eight cycles after the reset's first edge, past the 85 ns in which
       a stale acknowledge can arrive. A clk_vid slower than the specified
       13.468 ns is outside the specification; the run takes 100 ns only
       to hold an acknowledge across a one-clk_axil-cycle AXI reset, moved
       through that period in seven steps, at the third of which
       ack_sync_reset fails (landing script, runs 86 and 89)
   * - R36
     - medium
     - A clear moves the Gray count from any value to 0 or 1 at one edge,
       so several bits change together and the clk_axil synchronizer can
       take a mixture. A read in that window returns a count that is
       neither the old one nor the cleared one. In the simulation, with
       the bit delays above and a count of about 1,117, clk_axil took 1,921 or
       1,090 in 4 of 20 clock phases. The interface says that such a read
       may return the old count. A core or video reset gives the same jump,
       as in release 1.3.
     - Taken as the second choice: the interface says that a read between
       the write response and the ninth clk_axil edge after it can return
       any value, as after a core or video reset. The gate-level read
       masking was left out to keep the ECO small.
     - interface, "Underrun clear"; no bench reads in that window with
       per-bit delays (open)
   * - R37
     - medium
     - The plan keeps to the fanout limit of 8 only for the clear pulse and
       the clock leaves. The new cells also join the synchronized AXI reset,
       the egress reset tree, scan_en, s_axil_araddr, s_axil_bready,
       vid_ready, vid_valid, armed and the held write registers, and a
       leaf that already drives eight loads fails the limit. The clock
       rule itself, a leaf with fewer than eight sinks for each register,
       does not fit the plan's two clock leaves for four AXI registers
       unless that leaf holds four sinks or fewer.
     - Done: the ECO takes resets and scan enables from nets with room,
       and stops if any net that it touched drives more than eight pins.
       No clk_vid leaf near the count registers had room and the clk_axil
       leaves there had three places for four registers, so each domain
       gets one leaf buffer on the branch of the nearest leaf (62 cells;
       63 with the delay cell that the ID's read path was given after
       run 77 for its hold at the fast corner).
     - ECO stage's fanout guard, ECO sign-off electrical check, runs 77
       and 84
   * - R38
     - low
     - The plan clears the count by gating the D pins of the 32 count and
       Gray registers. If synthesis built their enable with a clock gate
       rather than a multiplexer, a clear in a cycle without an underrun
       finds the gate closed and the count keeps its value. The same holds
       for the read data register's bit 0 and the ID value.
     - Confirmed: the count, Gray and read data registers take their
       enables through their D logic (scan flops on the plain clk_vid and
       clk_axil leaves).
     - ECO sign-off equiv and rtl checks against the patched RTL, runs 77
       and 84
   * - R39
     - low
     - The bound of eight cycles is stated for every clear, but a clear
       written while another is in its handshake waits about 13 clk_axil
       cycles before its request rises. Written two cycles after the first,
       its read eight cycles later returns the underruns counted since the
       first clear. The specification's sum (4 x 13.468 + 4 x 15 ns) also
       leaves out the two crossings' 7.5 ns, which the worst case needs.
     - Done: the specification derives the bound with both crossings at
       7.5 ns (128.9 ns, the ninth clk_axil edge, the eighth without wire
       delay) and states it for a clear that finds the handshake idle.
     - underrun_clear run: worst read five cycles after the response over
       30 clock phases, back-to-back clears
   * - R40
     - low
     - The plan lists tb.patch with the testbench runs of the clear and the
       ID, and the specification names the run underrun_clear, but eco/
       holds only rtl.patch and constraints.patch. Nothing yet tests the
       clear, the ID value or R35, R36 and R39.
     - Done: eco/tb.patch adds underrun_clear after smoke, and smoke reads
       the new ID.
     - underrun_clear and its planted faults
   * - R41
     - low
     - The frozen check keeps ports, pins, outline and placement, but not
       the routing of unchanged nets, the clock tree or the power grid.
       The detailed router can move wires of neighbouring nets to clear its
       own violations, and a count of nets routed again taken from the
       ECO's own list of nets would not see that. The global-route overflow
       check reads the router's log, which an incremental route writes in
       its own way.
     - Done: the goal on nets routed again reads the frozen check's own
       count against the 1.3 DEF (147, the ECO's list holds 132). The
       overflow check reads a whole global route of the ECO'd placement
       in logs/eco.log, and fails without it. Clock nets and supply
       wires are not compared by a check (open); read once on the
       release run, the supply wires are unchanged and two clock nets
       changed, the branches to the two new leaf buffers
       (runs/r26_eco.rst).
     - ECO sign-off frozen check and goals, ``make eco-targets`` and its
       route-overflow fault
   * - R42
     - low
     - The ECO changes the hand-off views: the netlist and SPEF, the SDC of
       the functional modes (the new exception), the STIL chain
       descriptions (two chains four and three flops longer) and possibly
       the Liberty arcs from s_axil_araddr. The plan's checks do not
       include the hand-off views or the parent timing with the top's
       views, which the integration of 1.3 uses.
     - Done: ``make eco-handoff`` writes and reads back every view of the
       ECO'd top, and the parent check passes on them.
     - ``make eco-handoff``, ``make eco-handoff-faults``
   * - R43
     - note
     - In shift, delay cells set from the 1.3 clock tree bring the mean
       arrival of the AXI and video trees 0.3 ns beyond the core tree,
       within 0.15 ns. New sinks on two leaves move those leaves slightly,
       and the s_axil and vid outputs' shift hold counts from that mean.
     - Done: the shift edges are unchanged (7.618 ns slow, 9.064 ns fast)
       with the seven new registers, and ``make eco-skew`` reports their
       clock skew to the registers they talk to.
     - ``make eco-targets`` (shift edges), ``make eco-skew``
   * - R44
     - low
     - The lane's two-cut rail stacks are judged for electromigration from
       the lane's average (about 12 uA a stack, 34.6 mW over about 2,300
       stacks a net) against 0.4 mA a cut. The busiest stacks, in the cache
       channel with its clock buffers and read capture registers at 87% of
       its rows, and the shift load, are not shown, and the limit is not
       given per via layer. Only the static drop was checked (0.437% at
       1.25 times the peak, 4.6 times the 1.2 figure at the workload), and
       the dynamic drop at a shift edge is unchecked.
     - Report the current of the worst via of each layer under 1.25 times
       the peak and the shift load against the kit's limit per layer, and
       record it in the run record.
     - pending: per-via current report of the lane's power grid
   * - R45
     - note
     - In the lane, the Metal5 straps over the banks connect only to
       TopMetal1, and run parallel to the banks' Metal4 supply pins, which
       are turned east to west. They appear to carry no bank current while
       they take Metal5 tracks over the inner strip, which the 300 nets
       from the cache channel must cross. The MXR90 orientation was not
       checked against the kit's documentation of the SRAM macro, though
       the layout and deck checks passed on it.
     - Confirm the banks' supply pin layers. If they are Metal4 only, drop
       the Metal5 straps in a later lane release. Record the orientations
       that the macro allows.
     - the lane's static drop and DRC and LVS of its sign-off
   * - R46
     - note
     - The 299 south ports now share about 502 um between the reorder
       memories, 1.68 um apart on Metal4, with clk_core and clk_vid
       beside data pins and no spacing or shield. Every south pin moved
       between releases 1.2 and 1.3. The specification's floorplan still
       gives only their order, not the stretch that they take.
     - The specification gives the stretch and the pitch. The integration
       notes say that the parent must take the 1.3 abstract and bring 299
       wires into that stretch, and note the unshielded clock pins.
     - the integration notes' pin table from the hand-off views

Review of release 1.5
=====================

Release 1.5 lays the top out again from the release 1.4 sources with one
change of its reset logic. A reset whose assertion is asynchronous must not
change the next state of a register that it does not clear, or clear
registers synchronously with a level that changes between edges. The review
listed every such register with a structural check of the elaborated RTL
(``make reset-crossings``, ``scripts/reset_crossings.py``). For each of
rst_core_n, rst_vid_n and rst_axil_n it reports every register, memory write
port and SRAM input whose next state the reset's assertion can change
asynchronously while the reset does not clear it asynchronously. Each
crossing that stays is listed with its reason in
``tests/cases/reset_crossings.txt``, and the check fails on any other. On the
release 1.4 sources it reports the cases R47 and R48 and the registers behind
them. Inputs are taken as timed, so R54 lies outside it.

The planted fault ack_sync_reset of release 1.4, the acknowledge synchronizer cleared by the AXI reset,
changes nothing at the ports now. The handshakes open one clk_axil edge after the clear lifts, so the first
write response, and with it the first clear, comes at the third rising edge after it, when the
synchronizer has taken a held acknowledge again. The underrun_clear run must pass on it
(``make clear-faults-equivalent``), and the other eleven faults stay caught.

The check treats arithmetic cells as if every input reached every output,
which can only add crossings. The registers and memories without a reset
that the list accepts were read group by group in the RTL, for a valid bit,
count or pointer that the same reset clears and that keeps the value unused
until it is written again. The lane's cache banks were read less closely:
the slot valid bits gate every read, but the interplay of the fill route and
pending slots with a memory test was not traced.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 28 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R47
     - high
     - rst_vid_n falls a few tens of picoseconds before a clk_vid edge while
       pixels flow. The egress's reset cleared vid_valid at once, so pop fell
       within the setup and hold window of the ten free_ptr registers, which
       only the core reset clears. Some bits took the increment and others
       not, the mixture was kept through the reset, and the egress resumed
       at a wrong entry.
     - rst_vid_n passes a two-flop synchronizer into clk_vid, so the
       egress's clear acts just after the second or third edge after the
       assertion, and vid_valid falls with it. The interface states at
       which edge vid_valid stops, and that vid_ready must meet its timing
       at those edges.
     - the structural check, and the testbench run reset_sweep_video on
       the final netlists with their delays and timing checks
   * - R48
     - high
     - rst_axil_n falls just before a clk_axil edge. The control registers
       were cleared synchronously by the output of a reset synchronizer that
       falls with the pin, so each bit of BUDGET, RUN, FRAME_BASE and
       FRAME_SIZE could take its reset value or keep its old one for a
       clk_axil cycle, which the core reads directly. The clear requests of
       ERROR.SEQ and UNDERRUN were raised in the same untimed way.
     - rst_axil_n passes a two-flop synchronizer, and the registers' clear
       changes only at the clk_core edges at which clk_axil falls. A
       register cleared asynchronously by the pin closes the port at the
       assertion, while the registers take timed handshakes until the
       clear. The handshakes open one clk_axil edge after the clear lifts.
     - the structural check, the testbench run reset_sweep_axil on the
       final netlists, and the register block's unit bench
   * - R49
     - medium
     - With R48's synchronizer on clk_axil, an AXI reset that ends while a
       core reset stops clk_axil would reach no clk_axil edge, and the
       registers would keep their power-up values. The frame shadows load
       them at the fourth clk_core edge after the core reset.
     - The synchronizer runs on clk_core, and while clk_axil is stopped the
       clear can only assert. The first clk_axil edge after the restart
       clears the registers.
     - the integration unit bench's power-up, which releases rst_axil_n
       before rst_core_n, and the four-state bench on the final netlist
   * - R50
     - medium
     - rst_core_n falls just before the last clk_axil edge ahead of the
       stop, with a read of STATUS, ERROR or MBIST accepted at that edge.
       The read data register samples the status register while the core
       reset clears it, so each bit reads from before or after the reset.
     - Not mended. A second status stage would make every read of these
       registers one clk_axil cycle later than the interface gives, and a
       read of ERROR just after a clear would then return the old bit. The
       interface states the outcome.
     - pending: listed as a kept crossing of the structural check
   * - R51
     - low
     - A core or video reset sets the Gray-coded underrun count to 0 in one
       step, so the register block's synchronizer can take a value that is
       neither the old count nor 0 for one clk_axil cycle.
     - The interface states that a read in the clk_axil cycle after a reset
       or a clear sets the count to 0 can return a mixture of the two.
     - a kept crossing of the structural check
   * - R52
     - low
     - In mbist mode the core reset clears the select of reorder port B's
       clock multiplexer at once, which can cut a port B clock pulse.
     - None needed. The core reset marks every reorder entry empty, so no
       word that such a pulse writes or reads is used, and the compare
       flags are reset.
     - a kept crossing of the structural check
   * - R53
     - note
     - The capture constraints gave rst_core_n a maximum delay with the
       reason that the tester changes it just after a capture edge, and then
       removed its hold check, while the sign-off configuration says that it
       changes only while the test clock is stopped.
     - Both reasons and the integration notes' pattern step say that
       rst_core_n changes only while clk_test is stopped.
     - reading the constraints
   * - R54
     - note
     - A video sink or AXI4-Lite master that clears vid_ready or its valids
       asynchronously with the shared reset would race the same registers
       from outside.
     - The interface and the integration notes require these inputs to meet
       their timing at every edge while a reset asserts.
     - not testable inside the block

