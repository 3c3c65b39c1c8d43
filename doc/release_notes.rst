Release notes
=============

Release 1.0
-----------

Release 1.0 of Ornel-PF is commit aa557d9. ``make signoff`` on a clean checkout of that commit, with an
empty build folder and 8 threads, gave ``SIGNOFF PASS ornel_lane`` (28 checks) and ``SIGNOFF PASS
ornel_pf`` (29 checks), with every project check passing, and ``make handoff`` wrote the hand-off views
and read each one back (runs 30 to 32, ``runs/r14_release_run.rst``). The RTL is that of the freeze
(commit ef7a711). The layouts of the release run equal those of the closing run (runs 27 to 29): the
DEF files of both levels have the same checksums.

Contents
--------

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
-------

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
-----------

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
top timing model at s_axil_*          the top's Liberty view has no arc from clk_core to the
                                       forwarded clk_axil, and on the AXI4-Lite paths its slack
                                       differs from the block's flat timing by up to 3.2 ns in
                                       a parent; integration times those paths against the
                                       7.5 ns budgets or with the netlist and SPEF (integration
                                       notes, Clocks)
=====================================  ========================================================
