Release notes
=============

Release 1.1
-----------

Release 1.1 of Ornel-PF is commit cd20bc3. ``make signoff`` on a clean checkout of that commit, with an
empty build folder and 8 threads, gave ``SIGNOFF PASS ornel_lane`` (27 checks) and ``SIGNOFF PASS
ornel_pf`` (29 checks), with every project check passing, and ``make handoff`` wrote the hand-off views
and read each one back (runs 43 to 45, ``runs/r16_release_1_1.rst``). The RTL is frozen at commit 79a6689.

What changed
~~~~~~~~~~~~

Release 1.0 carried the cached workload at 76.18 Mpixel/s, but a raster frame at 1:1 fetched 2.37 fill
beats a pixel, so the frame store port held it to 56.2 Mpixel/s, below the 74.25 Mpixel/s of the video
output (review case R20). Release 1.1 changes:

=====================================  ================================================================
Change                                 Reason
=====================================  ================================================================
dealer wait rule (8dec4c1)             a run shorter than RUN ends for lack of credit only when another
                                       lane holds DESC_DEPTH - 2 credits, so a raster run's pixels stay
                                       on one lane and its row pairs are fetched once (R20, R21)
sized stage and skid entry             the dealer's wait reaches no port: desc_ready stays on registers
(8dec4c1)                              (R22); the hit latency stays 19 cycles
DESC_DEPTH 8 (8dec4c1)                 a lane's queue holds a whole run, so the next run's fills are
                                       requested while it works (at DESC_DEPTH 4 the raster rate is
                                       48.5 Mpixel/s in the cycle model)
joined fill reads (79a6689)            with the dealer change alone the 1:1 raster ran at 73.98
                                       Mpixel/s at a frame-store latency of 16 cycles; a lane's request
                                       now joins a read of the same row pair that another lane has
                                       issued (R24, R25), which halves the fill beats
outlines (2351516 to d4a95cb)          the lane grows about 13% at DESC_DEPTH 8 (R23); it is cut again
                                       to 858.72 x 1,540 um for 52.4%, and the top to 2,157.44 x 3,390
                                       um, with its supply taps moved
lane Metal4 reserve 10% (0c4edb2)      one track of global-route overflow in the tag stage at the new
                                       outline
reorder capture placement (df5929d)    the port B capture registers were placed 750 um from their
                                       memory, and mbist missed setup by 0.217 ns
top phase offsets (b75503a,            the AXI4-Lite tree clocked 1.4 ns ahead of the core tree in
cd20bc3)                               shift, and lane 0's phase came 6.93 ns after the top's latest
                                       registers
project checks                         the lane's utilization is held to 52.0 to 53.0% at its final
                                       database; shift edges are timed on each corner's parasitics;
                                       the stricter copy of the kit's antenna deck is removed, as
                                       antennas are the sign-off command's check; the unit benches run
                                       in the landing script with three planted faults
=====================================  ================================================================

Figures
~~~~~~~

============================================  ==================  ==================  ===================
Target                                        Specification       Release 1.0         Release 1.1
============================================  ==================  ==================  ===================
setup, routed, every mode and corner          slack >= 0          +0.985, +0.387 ns   +0.853, +0.411 ns
hold, routed, every mode and corner           slack >= 0          +0.053, +0.089 ns   +0.058, +0.103 ns
throughput (workload run)                     >= 74.25 Mpixel/s   76.18 Mpixel/s      76.19 Mpixel/s
mean subsamples and hit latency               >= 7.0, <= 21       7.001, 19 cycles    7.001, 19 cycles
raster 1:1 at latency 8 and 16                >= 74.25 Mpixel/s   56.2 (port limit)   88.94 and 77.37
raster beats a pixel, 1:1 and 2.6:1           2.6:1 <= 9.14       2.373 and 9.138     0.751 and 3.401
coverage, lines and branches                  >= 90%              lane 99.5/98.5,     lane 99.5/98.5,
                                                                  top 99.3/97.3       top 99.3/97.4
mutants caught, all and control               >= 26/30, >= 14/20  lane 26/30, 16/20;  lane 26/30, 16/20;
                                                                  top 27/30, 18/20    top 27/30, 18/20
die area                                      goal                lane 1.241 mm2,     lane 1.322 mm2,
                                                                  top 6.956 mm2       top 7.314 mm2
lane utilization, final database              53%                 52.8%               52.4%
scan chains                                   <= 600, within 5%   419-420, 515-516    473-474, 577-580
shift edge separation                         >= 7 ns             7.603 ns (nominal)  7.666 ns slow, 9.090 fast
hold buffers                                  < 10% of cell area  1.11%, 0.86%        lane 0.98%, top 1.24%
static IR, workload (sign-off)                <= 0.8% a level     0.046%, 0.401%      0.050%, 0.412%
static IR, 1.25 x peak and shift load (own)   <= 0.8% a level     0.578%, 0.652%      0.600%, 0.703%
power, workload at the signed-off periods     no limit            184.9 mW            189.2 mW
placed cells, final databases                 about 76,500        120,144             127,947 (4 x 26,812 + 20,699)
============================================  ==================  ==================  ===================

Open in 1.1
~~~~~~~~~~~

=====================================  ========================================================
Item                                   Figure and reason
=====================================  ========================================================
raster latency                         the 1:1 raster rate is shown up to a frame-store
                                       latency of 16 cycles (77.37 Mpixel/s); the cycle model
                                       gives 78.44 at 24 cycles and 73.57 at 28
sustained 1x1 footprints               about 4 pixels per 11 cycles a lane, set by the
                                       4-entry output FIFO
output FIFO full at the top            no top-level run fills a lane's output FIFO; the case
                                       is covered by the lane's own bench (``tb/pending``)
cell count                             127,947 placed cells against the requirements'
                                       estimate of about 76,500; the planned size follows
                                       synthesis (22,155 a lane, 13,583 for the top)
mutant survivors                       the lane's eight of release 1.0, and at the top the
                                       fill arbiter's index_valid reset, which no bench
                                       reaches in the cycle after an issue; the bars are met
lane mutant margin                     the lane's bar over all modules is met with no margin;
                                       its mutant 10 changes no output, and the sign-off
                                       command's proof of it, under a CPU-time limit, ended
                                       undecided in four runs of the function checks alone
                                       (``runs/r17_release_rerun.rst``)
top timing model at s_axil_*           the top's Liberty view has no arc from clk_core to the
                                       forwarded clk_axil (``tb/pending``, integration notes)
shift phase offsets                    lane 0's phase delay and the 0.3 ns lead of the top's
                                       AXI4-Lite and video trees are placed by the flow after
                                       the clock tree; the shift-edge margin is 0.666 ns at the slow corner
=====================================  ========================================================

Release 1.0
-----------

Release 1.0 of Ornel-PF is commit aa557d9. ``make signoff`` on a clean checkout of that commit, with an
empty build folder and 8 threads, gave ``SIGNOFF PASS ornel_lane`` (28 checks) and ``SIGNOFF PASS
ornel_pf`` (29 checks), with every project check passing, and ``make handoff`` wrote the hand-off views
and read each one back (runs 30 to 32, ``runs/r14_release_run.rst``). The RTL is that of the freeze
(commit ef7a711). The layouts of the release run equal those of the closing run (runs 27 to 29): the
DEF files of both levels have the same checksums.

Contents
~~~~~~~~

==================  ==============================================================================
Item                Content
==================  ==============================================================================
levels              ornel_lane, 805.92 x 1,540 um, placed four times in ornel_pf, 2,051.84 x 3,390 um,
                    IHP SG13G2, core clock 133 MHz
modes               func, mbist, capture and shift, with an SDC of each at both levels
hand-off views      for each level: GDS, LEF, final netlist with scan and MBIST, Liberty at the slow,
                    typical and fast corners, SPEF of each corner (sign-off's parasitics), SDC of
                    each mode with the port budgets resolved, STIL chain descriptions (the top's with
                    each lane chain ahead of its own segment) and SHA256SUMS; every view is read back
                    by the kind of tool that consumes it (``make handoff``)
checks              the sign-off command at both levels (``make signoff``) and the project's own
                    checks: floorplan and chains, gate-level scan shift, four-state reset, MBIST on
                    the final netlists, shift-edge separation, hold cells, flat timing, static IR at
                    peak and shift load, hand-off read-back and strict antennas (removed in 1.1),
                    each also run once on a planted fault
documents           specification, interface, design review, integration notes, run records
==================  ==============================================================================

Figures
~~~~~~~

Sign-off figures are the worst over the four modes at the slow, typical and fast corners.

============================================  ==================  ===================================
Target                                        Specification       Release run
============================================  ==================  ===================================
setup, routed, every mode and corner          slack >= 0          lane +0.985 ns, top +0.387 ns
hold, routed, every mode and corner           slack >= 0          lane +0.053 ns, top +0.089 ns
throughput (workload run)                     >= 74.25 Mpixel/s   76.18 Mpixel/s
mean subsamples (workload run)                >= 7.0              7.001
hit latency                                   <= 21 cycles        19 cycles
coverage, lines and branches                  >= 90%              lane 99.5/98.5, top 99.3/97.3
mutants caught, all and control               >= 26/30, >= 14/20  lane 26/30, 16/20; top 27/30, 18/20
die area                                      goal, locked        lane 1.241 mm2, top 6.956 mm2
lane utilization, final database              53%                 52.8%
scan chains                                   <= 600, within 5%   lane 8 x 419-420, top 32 x 515-516
shift edge separation                         >= 7 ns             7.603 ns
hold buffers                                  < 10% of cell area  lane 1.11%, top 0.86%
static IR, workload (sign-off)                <= 0.8% a level     lane 0.046%, top 0.401%
static IR, 1.25 x peak and shift load (own)   <= 0.8% a level     top 0.578% and 0.652%
power, workload at the signed-off periods     no limit            184.9 mW, 41.2 mW a lane
placed cells, final databases                 about 76,500        120,144 (4 x 25,530 + 18,024)
============================================  ==================  ===================================

Open in 1.0
~~~~~~~~~~~

=====================================  ========================================================
Item                                   Figure and reason
=====================================  ========================================================
raster fill rate (review case R20)     2.373 fill beats a pixel at 1:1 (port limit 56.2
                                       Mpixel/s) and 9.138 at 2.6:1 (14.6 Mpixel/s); runs of
                                       a raster frame fragment while lanes wait for fills. A
                                       dealer change is proposed and not made, so raster
                                       frames are limited by the frame store port.
sustained 1x1 footprints               about 4 pixels per 11 cycles a lane, set by the
                                       4-entry output FIFO
output FIFO full at the top            no top-level run fills a lane's output FIFO; the case
                                       is covered by the lane's own bench (``tb/pending``)
cell count                             120,144 placed cells against the requirements'
                                       estimate of about 76,500; the planned size follows
                                       synthesis (21,085 a lane, 11,132 for the top)
lane mutants                           one mutant that changes only fill timing and three
                                       that cannot change an output survive; the bar is met
top timing model at s_axil_*           the top's Liberty view has no arc from clk_core to the
                                       forwarded clk_axil, and on the AXI4-Lite paths its slack
                                       differs from the block's flat timing by up to 3.2 ns in
                                       a parent; integration times those paths against the
                                       7.5 ns budgets or with the netlist and SPEF (integration
                                       notes, Clocks)
=====================================  ========================================================
