Release notes
=============

Release 1.6
-----------

Release 1.6 of Ornel-PF is commit 3cc9381. It lays the top out again from the release 1.5 sources with a
new supply ring, whose rails broke the kit's TopMetal2 space beside wide lines (TM2.bR), and adds a deck
of the project's own for that rule to the top's sign-off and a testbench sequence that times STATUS
against a pixel's accept. The RTL and the lane are those of release 1.5.

``make signoff`` on a clean checkout of commit 3cc9381, with an empty build folder and 8 threads, gave
``SIGNOFF PASS ornel_lane`` and ``SIGNOFF PASS ornel_pf``, with every project check passing, the reset
sweeps passing on the final netlists with their delays, and the hand-off views written and read back
(runs 103 to 105, ``runs/r28_topmetal2_space.rst``).

What changed
~~~~~~~~~~~~

=====================================  ================================================================
Change                                 Reason and gain
=====================================  ================================================================
supply ring (flow/ornel_pf/setup.tcl)  rails 15 um wide and 5 um apart, where 16.5 um rails 2.5 um
                                       apart broke TM2.bR along the south and north sides; the ring
                                       still fills 2 to 37 um from the die edge
supply taps (signoff/ornel_pf.toml)    on the rails' centre lines, 9.5 um (VDD) and 29.5 um (VSS)
                                       from the die edge, with the pins of the abstract
TopMetal2 deck                         ``signoff/decks/topmetal2_wide_space.drc`` checks TM2.bR in the
(signoff/decks)                        top's sign-off, because the kit's deck does not report two wide
                                       lines side by side; on the release 1.5 top it reports both gaps
                                       of the ring (run 101)
STATUS timing (tb/ornel_tb.sv)         the smoke run reads STATUS at clk_core offsets -1 to 7 from a
                                       pixel's accept over both clk_axil phases, so a status register
                                       that loads at the rising clk_axil edges now fails a run; it is
                                       planted as status_phase in ``make bench-faults``
=====================================  ================================================================

Figures
~~~~~~~

=========================================  =====================  =====================
Figure                                     Release 1.5            Release 1.6
=========================================  =====================  =====================
top setup, every mode and corner           +0.495 ns (run 95)     +0.424 ns (run 104)
top hold, every mode and corner            +0.069 ns (run 95)     +0.056 ns (run 104)
top setup at placement, slow corner        +0.660 ns              +0.688 ns
top placed cells                           18,404                 18,948
top hold buffers                           0.60%                  0.81%
top chains                                 518 to 521             518 to 521
shift edge separation, slow and fast       8.332 and 9.304 ns     8.043 and 9.186 ns
top static IR, workload, peak, shift       0.340, 0.505, 0.638%   0.406, 0.545, 0.716%
top power, workload                        158.6 mW               157.8 mW
parent timing, largest difference          +0.035 ns              -0.026 ns
mutants, top, all and control              28/30, 19/20           28/30, 19/20
bench figures                              as release 1.3         as release 1.3
=========================================  =====================  =====================

The narrower rails raise the top's static drop under the shift load to 0.716% on VDD, within the 0.8%
limit. The lane's figures and its final database are those of release 1.5.

Open
~~~~

The open items of release 1.5 stay open. The block holds 109,124 placed cells against the estimate of
about 76,500.

Release 1.5
-----------

Release 1.5 of Ornel-PF is commit 410ec18. It lays the top out again from the release 1.4 sources, which
now hold the RTL, constraint and testbench patches of release 1.4, with one change of its reset logic: the
video and AXI resets act at clock edges, so that no reset assertion changes a register it does not clear
between edges. The lane is the lane of release 1.3, rebuilt to the same database. The files of the
release 1.4 ECO stay in the tree and run at commit c966f8d (``eco/README.rst``).

``make signoff`` on a clean checkout of commit 410ec18, with an empty build folder and 8 threads, gave
``SIGNOFF PASS ornel_lane`` and ``SIGNOFF PASS ornel_pf``, with every project check passing, the reset
sweeps passing on the final netlists with their delays, and the hand-off views written and read back
(runs 94 to 96, ``runs/r27_reset_assertion.rst``).

What changed
~~~~~~~~~~~~

=====================================  ================================================================
Change                                 Reason and gain
=====================================  ================================================================
video reset (rtl/top/ornel_pf.sv)      rst_vid_n passes a two-flop synchronizer into clk_vid, so the
                                       egress's clear acts just after the second or third clk_vid edge
                                       and vid_valid falls with it; the kept read pointer can no longer
                                       take a mixture of its old and incremented bits (review R47)
AXI reset (rtl/top/ornel_pf.sv,        rst_axil_n passes a two-flop synchronizer on clk_core and changes
ornel_registers.sv)                    the registers' clear only at clk_core edges at which clk_axil
                                       falls, and only asserts while clk_axil is stopped; the port closes
                                       at the assertion and opens one edge after the clear lifts, so the
                                       core sees each control value go from old to reset at one clk_axil
                                       edge (R48, R49)
capture constraints                    rst_core_n's exception gives the reason of the sign-off
                                       configuration, that it changes only while clk_test is stopped
                                       (R53)
reset-crossing check                   ``make reset-crossings`` lists every register whose next state a
                                       reset's assertion can change between edges while the reset does
                                       not clear it, against a list of 468 with their reasons
reset sweeps                           ``make reset-sweep`` drops each reset at offsets 5 ps apart
                                       across a clock edge on the final netlists with their delays and
                                       timing checks; both sweeps fail on the release 1.4 databases
                                       (run 92) and pass on release 1.5 (run 96)
layout of the top                      laid out again; the reserves of the global route are 0.25 on
                                       Metal2 and Metal3 and 0.1 on Metal4, and the link hold repair
                                       takes five rounds, port paths and a 0.2 ns margin at the reorder
                                       memories' pins
documents                              the specification, interface and integration notes state when
                                       each reset acts, the minimum length of rst_vid_n, and that inputs
                                       must meet their timing while a reset asserts; corrected statements
                                       on resets, the underrun clear, STATUS.busy, clk_axil after a core
                                       reset, clk_vid, tile requests and the scan procedure
=====================================  ================================================================

Figures
~~~~~~~

=========================================  =====================  =====================
Figure                                     Release 1.4            Release 1.5
=========================================  =====================  =====================
top setup, every mode and corner           +0.409 ns (run 84)     +0.495 ns (run 95)
top hold, every mode and corner            +0.061 ns (run 84)     +0.069 ns (run 95)
top placed cells                           18,788                 18,404
top cells in synthesis                     13,478                 13,476
top hold buffers                           1.16%                  0.60%
top chains                                 518 to 523             518 to 521
shift edge separation, slow and fast       7.618 and 9.064 ns     8.332 and 9.304 ns
top static IR, workload, peak, shift       0.365, 0.524, 0.671%   0.340, 0.505, 0.638%
top power, workload                        158.8 mW               158.6 mW
mutants, top, all and control              28/30, 19/20           28/30, 19/20
bench figures                              as release 1.3         as release 1.3
=========================================  =====================  =====================

Open
~~~~

A read of STATUS, ERROR or MBIST accepted at the last clk_axil edge before a core reset stops clk_axil
returns each bit from before or after the reset (R50), and a read of UNDERRUN in the cycle after a reset or
a clear sets the count to 0 can mix the old count and 0 (R51); the interface states both. The reset sweeps
run at the slow corner with the checks of synchronizer first stages and scan data pins removed. Cases R36
and R44 to R46 of the release 1.4 review stay open. The block holds 108,580 placed cells against the
estimate of about 76,500.

Release 1.4
-----------

Release 1.4 of Ornel-PF is commit 02a2da8, a functional ECO of the top on the routed database of release
1.3: the video underrun count (UNDERRUN, 0x020) is cleared by a write of 1 to its bit 0, and the ID
register reads 0x4F50_0101. The lane is the lane of release 1.3. The sources of release 1.3 are frozen:
the RTL, testbench, constraints and flow scripts that build the release 1.3 databases are unchanged, and
the change is the patches in ``eco/`` with the ECO stage (``flow/steps/eco.tcl``), its checks and its
sign-off configuration (``signoff/ornel_pf_eco.toml``). Commit 7ef7c67 declared the freeze; commit 02a2da8
changes the testbench patch only, after its planted fault ``ack_sync_reset`` passed the underrun_clear run
(``runs/r26_eco.rst``).

``make signoff`` on a clean checkout of commit 02a2da8, with an empty build folder and 8 threads, rebuilt
both levels of release 1.3 with the final DEF checksums of a build of commit dff199a, applied the ECO, and
gave ``SIGNOFF PASS ornel_lane`` and ``SIGNOFF PASS ornel_pf_eco``, with every project check passing on
the ECO database and the hand-off views of the ECO'd top written and read back (runs 83 to 85,
``runs/r26_eco.rst``).

What changed
~~~~~~~~~~~~

=====================================  ================================================================
Change                                 Reason and gain
=====================================  ================================================================
underrun clear (eco/rtl.patch)         a write of 1 to bit 0 of UNDERRUN with wstrb[0] clears the
                                       count at its write response, through a four-phase handshake
                                       from clk_axil to clk_vid, so software can clear the count
                                       between test sequences without a reset of the video or core
                                       domain; the clear wins over an underrun in its own clk_vid
                                       cycle; a read shows 0 within eight clk_axil cycles of the
                                       response for a clear that finds the handshake idle
                                       (doc/interface.rst, "Underrun clear")
ID revision                            ID reads 0x4F50_0101 (revision 0x01), so software tells the
                                       revised block from release 1.3
constraints (eco/constraints.patch)    the new crossing's request and acknowledge are bounded in the
                                       functional modes, with their reason in every mode
testbench (eco/tb.patch)               the underrun_clear run: clears in traffic, a clear meeting an
                                       underrun, back-to-back clears, each reset alone with a clear
                                       in flight, a clear in the first cycle after each reset, and
                                       the new ID; twelve planted faults (``make eco-bench-faults``)
ECO stage (flow/steps/eco.tcl)         63 cells in free sites of the routed 1.3 top, found by query;
                                       no start cell moved or removed, fill aside; the changed nets
                                       routed again from their global routes; the seven new scan
                                       flops stitched into two top chains on the top's shift phase;
                                       two clock leaf buffers beside existing leaves
ECO checks and hand-off                ``make eco-targets``, ``eco-gate-tests``, ``eco-check-floorplan``,
                                       ``eco-skew`` and ``eco-handoff`` run the project's checks and
                                       the hand-off on the ECO database
landing script                         applies the patches and runs the ECO configuration's lock,
                                       design, bench, coverage and mutant checks, the bench's planted
                                       faults and the synthesis size of the patched top
=====================================  ================================================================

Figures
~~~~~~~

Release 1.3 figures are those of runs 73 to 75, release 1.4 figures those of runs 83 to 85 for the top
and the lane. The lane's figures are unchanged.

============================================  ==================  ===================  ===================
Figure                                        Target              Release 1.3          Release 1.4
============================================  ==================  ===================  ===================
setup, routed, top, every mode and corner     slack >= 0.4 ns     +0.409 ns            +0.409 ns
hold, routed, top, every mode and corner      slack >= 0          +0.061 ns            +0.061 ns
cells added, removed, resized, moved          70, 0, 0, 0         n/a                  63, 0, 0, 0
nets routed again                             150                 n/a                  147
frozen ports, pins, pin order, outline,       no change           n/a                  0 changes
placement
cells in synthesis, top's own logic           planned size        13,389               13,478
coverage, lines and branches, top             >= 90%              99.4/97.8            99.4/97.8
mutants caught, top, all and control          >= 26/30, >= 14/20  28/30, 19/20         28/30, 19/20
underrun clear, first read of 0               <= 8 clk_axil       n/a                  5 cycles
scan chains, top                              <= 600, within 5%   518 to 521           518 to 523
shift edge separation, slow and fast          >= 7 ns             7.618, 9.064 ns      7.618, 9.064 ns
hold buffers, top                             < 10%               1.17%                1.16%
flat timing, setup and hold                   slack >= 0          +0.409, +0.043 ns    +0.409, +0.043 ns
static IR, workload, top (sign-off)           <= 0.8%             0.365%               0.365%
static IR, 1.25 x peak and shift load, top    <= 0.8%             0.524, 0.671%        0.524, 0.671%
global-route overflow, top                    none                0                    0
power, workload                               no limit            158.8 mW             158.8 mW
parent timing, s_axil_* against flat          within 50 ps        848 slacks, largest  848 slacks, largest
                                                                  -0.031 ns            -0.031 ns
landing script                                about 20 minutes    12.2 minutes         16.4 minutes
============================================  ==================  ===================  ===================

The new registers' clock skew to the registers that they talk to is at most +0.313/-0.341 ns on clk_axil
and +0.185/-0.209 ns on clk_vid at the slow corner (``make eco-skew``). The shift edge separation keeps
the 1.3 figure; its fall from 8.434 ns in release 1.2 comes from the top's shift phase, which reaches its
registers about 3.15 ns later than in 1.2 (``runs/r25_shift_phase.rst``, with what the next base release
should change).

Open in 1.4
~~~~~~~~~~~

The open items of release 1.3 stay open, and the design review of release 1.4 leaves its cases R36, R41
and R44 to R46 open (doc/design_review.rst):

=====================================  ========================================================
Item                                   Figure and reason
=====================================  ========================================================
read in the clear's window (R36)       a read between the write response and the ninth clk_axil
                                       edge after it can return a mixture of the old and the
                                       cleared Gray count, as the interface says; no bench reads
                                       in that window with a delay for each Gray bit
clock nets and supply wires (R41)      no check compares the routing of clock nets and supply
                                       wires with the 1.3 layout; read once on the release
                                       run, the supply wires are unchanged and two clock
                                       branches changed, those to the new leaf buffers
lane rail stacks (R44)                 the per-via current of the lane's two-cut rail stacks
                                       and the dynamic drop at a shift edge are not reported
lane straps and south pins (R45, R46)  the Metal5 straps over the banks, the macro's allowed
                                       orientations and the spacing of the 299 south pins are
                                       noted, not changed
=====================================  ========================================================

Release 1.3
-----------

Release 1.3 of Ornel-PF is commit dff199a, frozen for its release run with the RTL of release 1.2 (commit
65d3617) unchanged. ``make signoff`` on a clean checkout of that commit, with an empty build folder and 8
threads, gave ``SIGNOFF PASS ornel_lane`` (28 checks) and ``SIGNOFF PASS ornel_pf`` (29 checks), with every project
check passing, and ``make handoff`` wrote the hand-off views and read each one back (runs
73 to 75, ``runs/r24_release_1_3.rst``). Three later commits change no result: the testbench's return to the functional
mode is one task (the resets run checks the same pixels), the flat and parent timing scripts share one
procedure (their tables on the release build are unchanged), and the top's link hold repair takes the
general 100 ps margin by name instead of a second variable of that value.

What changed
~~~~~~~~~~~~

Release 1.3 is a maintenance release. The function, the outlines and the RTL are those of release 1.2.

=====================================  ================================================================
Change                                 Reason and gain
=====================================  ================================================================
lane memory strips (9ee87ee)           the inner strip is mirrored (MXR90), so the nets that facing
                                       banks share cross the cache channel, and the rails' via stacks
                                       to the TopMetal1 straps are two cuts wide, so they no longer
                                       close the Metal2 and Metal4 tracks under the channel's straps:
                                       the lane's global routes end without overflow (12 and 15
                                       tracks in 1.2, ``runs/r22_lane_overflow.rst``)
top south ports (3a17679)              the frame-store, descriptor and video pins lie between the two
                                       reorder SRAMs, in the same order, so their buses no longer run
                                       along the register strip under the SRAMs: the top's global
                                       routes end without overflow (1 track in 1.2) on 5.5% less
                                       routing demand
placement repair (e6743b3)             the repair after global placement runs on a legal placement;
                                       the top placed at -1.474 ns in 1.2 because legalization moved
                                       the cells that the repair had timed (``runs/r21_placed_timing.rst``)
wire estimate on global routes         the global routes' estimate takes Metal2 to Metal5
(2a2ebf7)                              capacitances fitted to extraction at the slow corner (the
                                       platform's values gave 0.71 of it on Metal5), so the repair
                                       there needs no setup margin
setup margins (7649e94, bc79def)       each level names the setup margin of each repair stage; all
                                       are 0
top timing model (79c40ec)             the top's Liberty views carry the forwarded clk_axil: the
                                       s_axil_* arcs are referred to the clk_axil pin, with a
                                       clk_core to clk_axil arc, so a parent needs one generated
                                       clock and no hand-set latency (``runs/r20_parent_timing.rst``)
parent timing check (c726379)          ``make handoff`` times a small parent with the hand-off views
                                       alone and compares every s_axil_* path and one path of each
                                       other interface with the block's flat timing, within 50 ps
testbench                              port tests of the unit-bench survivors (shared tiles in the
                                       hazards run, reset pulses in capture mode), the start_rates
                                       and bank_bursts runs, their planted faults and a probe of
                                       the result path (``runs/r23_bench_survivors.rst``)
tag stage proof (d9d58e9)              ``make formal`` proves that the tag stage's demand claim never
                                       meets a release, with a planted fault
views step (6c194f2)                   every lane view is timed from the constraints without driving
                                       cells, and the routed abstract's antenna guard has a planted
                                       fault
overflow target (6fd4dab)              ``make targets`` fails a level whose global routes leave
                                       overflow, with a planted fault
landing script (d66173b, 66a476e)      four groups side by side at pinned thread counts
=====================================  ================================================================

Figures
~~~~~~~

Release 1.2 figures are those of runs 61 to 63, release 1.3 figures those of runs 73 to 75. Overflow is
in tracks over the adjusted capacity, by layer, after the first global route and after the route behind
repair.

============================================  ==================  ===================  ===================
Figure                                        Target              Release 1.2          Release 1.3
============================================  ==================  ===================  ===================
global-route overflow, lane, first route      none                12 (Metal2 8,        0
                                                                  Metal4 4)
global-route overflow, lane, after repair     none                15                   0
global-route overflow, top                    none                1 (Metal3)           0
setup, routed, lane and top                   slack >= 0          +0.515, +0.466 ns    +0.639, +0.409 ns
hold, routed, lane and top                    slack >= 0          +0.050, +0.071 ns    +0.051, +0.061 ns
setup at placement, lane and top              >= -0.375 ns        +0.647, -1.474 ns    +0.639, +0.770 ns
cells in synthesis, lane and top              planned size        18,159 and 13,473    18,159 and 13,389
cells in the final databases, lane and top                        22,272 and 18,894    22,544 and 18,725
placed cells, block                           about 76,500        107,982              108,901
die area, lane and top                        1.20, 6.80 mm2      1.200, 6.773 mm2     1.200, 6.773 mm2
lane utilization, final database              52.0 to 53.0%       52.8%                52.9%
power, workload at the signed-off periods     no limit            159.2 mW, 34.6 a     158.8 mW, 34.3 a
                                                                  lane                 lane
static IR, workload (sign-off)                <= 0.8% a level     0.042%, 0.361%       0.194%, 0.365%
static IR, 1.25 x peak and shift load (own)   <= 0.8% a level     lane 0.090, 0.090;   lane 0.437, 0.229;
                                                                  top 0.501, 0.682     top 0.524, 0.671
coverage, lines and branches                  >= 90%              lane 99.5/99.2,      lane 99.5/99.2,
                                                                  top 99.4/97.8        top 99.4/97.8
mutants caught, all and control               >= 26/30, >= 14/20  lane 26/30, 15/20;   lane 26/30, 17/20;
                                                                  top 28/30, 17/20     top 28/30, 19/20
parent timing, s_axil_* against flat          within 50 ps        up to 3.2 ns         848 slacks, largest
                                                                                       -0.031 ns
landing script                                about 20 minutes    30 minutes           12.2 minutes
============================================  ==================  ===================  ===================

The throughput, hit latency, raster and fill-beat figures of the testbench are unchanged (76.19 Mpixel/s
at a mean of 7.001 subsamples, 20 cycles, 88.58 and 76.30 Mpixel/s, 0.751 and 3.401 beats a pixel). The
start_rates run measures 0.3333, 0.3333, 0.3077 and 0.2500 pixels a cycle for one lane of 1x1, 2x1, 3x1
and 2x2 pixels, and 1.0000 a cycle for the block. The lane's static drop under the workload rose because
each rail now reaches its TopMetal1 strap through two cuts a via layer instead of eight. The landing
script of release 1.2 ran its checks one after another; in release 1.3 its longest group took 12.2 minutes
with nothing else running (run 76) and 14.7 minutes beside the release run (run 72).

Open in 1.3
~~~~~~~~~~~

=====================================  ========================================================
Item                                   Figure and reason
=====================================  ========================================================
lane mutant margin                     26 of 30 over all modules, met only with the step vector
                                       mutant that changes no output proved under a CPU-time
                                       limit (proved in run 73); the other survivors change no
                                       specified behaviour at the ports (specification, Mutant
                                       survivors), so no port test can add the margin
output FIFO full at the top            no top-level run fills a lane's output FIFO; three lanes
                                       on one reorder bank leave at most one result in a FIFO
                                       (``make bench-result-path``); the full case stays with
                                       the lane's own bench
raster latency                         the 1:1 raster rate is shown up to a frame-store
                                       latency of 16 cycles (76.30 Mpixel/s)
cell count                             108,901 placed cells against the requirements' estimate
                                       of about 76,500; the planned size follows synthesis
whole-unit proofs                      the normalizer and bilinear stage are proved against
                                       1.1 with their products cut
flow's port-path timing                the flow's final report reads port paths about 0.3 ns
                                       below sign-off (launch and capture derates of the
                                       reference register's latency)
shift phase offsets                    set by the flow after the clock tree from that build
=====================================  ========================================================

Release 1.2
-----------

Release 1.2 of Ornel-PF is commit a6e57f6. ``make signoff`` on a clean checkout of that commit, with an
empty build folder and 8 threads, gave ``SIGNOFF PASS ornel_lane`` (28 checks) and ``SIGNOFF PASS
ornel_pf`` (29 checks), with every project check passing, and ``make handoff`` wrote the hand-off
views and read each one back (runs 61 to 63, ``runs/r19_release_1_2.rst``). The RTL is frozen at commit
65d3617.

What changed
~~~~~~~~~~~~

Release 1.1 met every target with a lane of 22,155 cells in synthesis, 38% over the estimate. Release
1.2 takes area out of the lane, which is placed four times, with the function unchanged (specification,
Area recovery):

=====================================  ================================================================
Change                                 Reason and gain
=====================================  ================================================================
normalizer (b84dc4d)                   one product by the reciprocal serves the three channels, one
                                       channel a stage, and shifts serve the five powers of two:
                                       3,939 to 1,587 cells alone, two cycles more of latency
bilinear stage (2db44c1)               the rotation register is gone: 160 registers and one cycle
clock gates (f5c225a, d94a602,         the tag slots' tiles and last users, the stepper's set-up
d4b07e6)                               fields, row start and position, and the fill routing entries
                                       load through clock gates instead of hold multiplexers: 1,152
                                       cells less over the three units
memory test (a22f280)                  the expected value is one bit, so each wrapper's delay line
                                       holds 2 registers instead of 64
bank write register (65d3617)          the banks write each beat from the fill input register: 137
                                       registers less
outlines (cd60207, 4ecc985)            the lane is cut to 779.04 x 1,540 um (1.20 mm2) for 52.8%,
                                       and the top to 1,998.08 x 3,390 um (6.77 mm2), with its supply
                                       taps moved
lane pin diodes (fde65a1)              the top's routing sees the gates behind the lane pins in the
                                       routed abstract, so the 1,525 diodes placed beside them are
                                       gone; setup on the top's global routes is repaired with 200 ps
                                       in hand (c8c90ea)
desc_ready path (062cf25)              the two gates between desc_sof and desc_ready are placed
                                       between the pins, not 1.2 mm north beside the scheduler
project checks                         make cell-growth counts each level's growth by cause; the
                                       floorplan check holds the die areas to 1.20 and 6.80 mm2; a
                                       unit bench for the normalizer with every accumulator value,
                                       and planted faults for every changed unit and for each
                                       reachable mutant survivor
=====================================  ================================================================

Figures
~~~~~~~

============================================  ==================  ===================  ===================
Target                                        Specification       Release 1.1          Release 1.2
============================================  ==================  ===================  ===================
setup, routed, every mode and corner          slack >= 0          +0.853, +0.411 ns    +0.515, +0.466 ns
hold, routed, every mode and corner           slack >= 0          +0.058, +0.103 ns    +0.050, +0.071 ns
throughput (workload run)                     >= 74.25 Mpixel/s   76.19 Mpixel/s       76.19 Mpixel/s
mean subsamples and hit latency               >= 7.0, <= 21       7.001, 19 cycles     7.001, 20 cycles
raster 1:1 at latency 8 and 16                >= 74.25 Mpixel/s   88.94 and 77.37      88.58 and 76.30
raster beats a pixel, 1:1 and 2.6:1           2.6:1 <= 9.14       0.751 and 3.401      0.751 and 3.401
coverage, lines and branches                  >= 90%              lane 99.5/98.5,      lane 99.5/99.2,
                                                                  top 99.3/97.4        top 99.4/97.8
mutants caught, all and control               >= 26/30, >= 14/20  lane 26/30, 16/20;   lane 26/30, 15/20;
                                                                  top 27/30, 18/20     top 28/30, 17/20
cells in synthesis, lane and top              planned size        22,155 and 13,583    18,159 and 13,473
cells in the final databases, lane and top                        26,812 and 20,699    22,272 and 18,894
placed cells, block                           about 76,500        127,947              107,982
die area, lane and top                        1.20, 6.80 mm2      1.322, 7.314 mm2     1.200, 6.773 mm2
lane utilization, final database              52.0 to 53.0%       52.4%                52.8%
scan chains                                   <= 600, within 5%   473-474, 577-580     418-419, 518-521
shift edge separation                         >= 7 ns             7.666 slow, 9.090    8.434 slow, 9.369
hold buffers                                  < 10% of cell area  0.98%, 1.24%         1.06%, 0.97%
static IR, workload (sign-off)                <= 0.8% a level     0.050%, 0.412%       0.042%, 0.361%
static IR, 1.25 x peak and shift load (own)   <= 0.8% a level     0.600%, 0.703%       0.501%, 0.682%
global-route overflow, lane and top           none                0, 0                 15, 1 (not met)
power, workload at the signed-off periods     no limit            189.2 mW, 41.8 a     159.2 mW, 34.6 a
                                                                  lane                 lane
============================================  ==================  ===================  ===================

Cells by unit of the lane, each synthesized alone (``make unit-cells``):

=====================  ==========  ==========
Lane unit              1.1         1.2
=====================  ==========  ==========
normalizer             3,939       1,587
tag stage              3,391       2,705
bilinear               3,302       3,229
prefetcher             2,458       2,458
descriptor queue       2,051       2,051
stepper                1,928       1,553
tile cache             1,479       1,147
step vectors (4)       1,136       1,136
accumulator            497         497
fill routing           412         323
output FIFO            390         390
MBIST                  218         187
whole lane             22,159      18,163
=====================  ==========  ==========

Worst paths of the release run:

.. list-table::
   :header-rows: 1
   :widths: 12 8 55 25

   * - Level
     - Check
     - Path
     - Slack, mode and corner
   * - ornel_lane
     - setup
     - stepper's set-up index through the queue read and the start point to the row start (row_v)
     - +0.515 ns, func and mbist, slow
   * - ornel_lane
     - hold
     - fill input register to a bank's write data
     - +0.050 ns, fast
   * - ornel_pf
     - setup
     - fill arbiter's read pointer through the join compare to a lane's outstanding count
     - +0.466 ns, func and mbist, slow
   * - ornel_pf
     - hold
     - reorder buffer's free pointer into its synchronizer
     - +0.071 ns, capture, fast

The lane's setup margin fell from +0.853 ns to +0.515 ns. Its worst path is still the stepper's set-up
path, whose start point is formed from the queue's read port in one cycle, and the narrower outline
lengthens the wires between the queue and the stepper. The lane's hold margin is set by hold into the
memories, which the flow repairs with 120 ps in hand. The top's margin rose from +0.411 to +0.466 ns.

Open in 1.2
~~~~~~~~~~~

=====================================  ========================================================
Item                                   Figure and reason
=====================================  ========================================================
global-route overflow                  the lane's global routing ends with 15 tracks over the
                                       adjusted capacity in the cache channel, each edge with
                                       free tracks; detailed routing is clean
raster latency                         the 1:1 raster rate is shown up to a frame-store
                                       latency of 16 cycles (76.30 Mpixel/s); the cycle model
                                       gives 77.30 at 24 cycles
few-subsample pixels                   1x1 and 2x1 pixels start at 4 per 12 cycles a lane,
                                       3x1 at 0.31 a cycle, set by the 4-entry output FIFO;
                                       measured by a bench that is not kept (R27)
output FIFO full at the top            no top-level run fills a lane's output FIFO; the case
                                       is covered by the lane's own bench (``tb/pending``)
cell count                             107,982 placed cells against the requirements'
                                       estimate of about 76,500; the planned size follows
                                       synthesis (18,159 a lane, 13,473 for the top)
mutant survivors                       the testbench is locked in this release; each reachable
                                       survivor is a planted fault of a unit bench, and goes
                                       to the testbench in the next release whose bench is open
lane mutant margin                     the lane's bar over all modules is met with no margin;
                                       the step vector mutant that changes no output is proved
                                       under a CPU-time limit, and ended undecided in four runs
                                       of release 1.1
unreached claim term                   the tag stage's demand claim term for a release in the
                                       same cycle is never reached by any bench
whole-unit proofs                      the normalizer and bilinear stage are proved against
                                       1.1 with their products cut; single-model proofs stayed
                                       undecided
top timing model at s_axil_*           the top's Liberty view has no arc from clk_core to the
                                       forwarded clk_axil (``tb/pending``, integration notes)
shift phase offsets                    lane 0's phase delay and the 0.3 ns lead of the top's
                                       AXI4-Lite and video trees are placed by the flow after
                                       the clock tree; the shift-edge margin is 1.434 ns at
                                       the slow corner
=====================================  ========================================================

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
